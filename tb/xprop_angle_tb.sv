`timescale 1ns / 1ps

module xprop_angle_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  logic clk_core = 1'b0;
  logic rst_n;
  logic det_credit;
  logic pk_valid;
  logic [7:0] pk_row;
  logic [5:0] pk_doppler;
  logic [4:0] pk_azimuth;
  logic [2:0] pk_elevation;
  logic [31:0] pk_power;
  logic pk_last;
  logic slot_free;
  logic bist_done;
  logic [9:0] bist_fail;
  logic [3:0] scan_out;

  bit checking = 1'b0;
  int checks = 0;
  int unknowns = 0;

  doa_angle dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .cw_valid     (1'b0),
    .cw_first     (1'b0),
    .cw_data      (128'd0),
    .det_valid    (1'b0),
    .det_row      (8'd0),
    .det_mask     (64'd0),
    .det_credit   (det_credit),
    .pk_valid     (pk_valid),
    .pk_row       (pk_row),
    .pk_doppler   (pk_doppler),
    .pk_azimuth   (pk_azimuth),
    .pk_elevation (pk_elevation),
    .pk_power     (pk_power),
    .pk_last      (pk_last),
    .pk_credit    (1'b0),
    .slot_free    (slot_free),
    .cfg_we       (1'b0),
    .cfg_addr     (9'd0),
    .cfg_wdata    (32'd0),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .test_mode    (1'b0)
  );

  // clock
  always begin
    #0.454;
    clk_core = 1'b1;
    #0.455;
    clk_core = 1'b0;
  end

  // checks
  task automatic report(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xprop: %s is %s at %0t ps", name, value, $realtime);
    end
  endtask

  // pk_last and the peak fields are read only with pk_valid, so they may stay unknown
  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(det_credit)) report("det_credit", $sformatf("%b", det_credit));
      if ($isunknown(pk_valid)) report("pk_valid", $sformatf("%b", pk_valid));
      if ($isunknown(slot_free)) report("slot_free", $sformatf("%b", slot_free));
      if ($isunknown(bist_done)) report("bist_done", $sformatf("%b", bist_done));
      if ($isunknown(bist_fail)) report("bist_fail", $sformatf("%b", bist_fail));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
      if ($isunknown(dut.next_valid)) report("next_valid", $sformatf("%b", dut.next_valid));
      if ($isunknown(dut.next_take)) report("next_take", $sformatf("%b", dut.next_take));
      if ($isunknown(dut.slot_release)) report("slot_release", $sformatf("%b", dut.slot_release));
      if ($isunknown(dut.return_busy)) report("return_busy", $sformatf("%b", dut.return_busy));
      if ($isunknown(dut.elevation_begin)) report("elevation_begin", $sformatf("%b", dut.elevation_begin));
      if ($isunknown(dut.sum_valid)) report("sum_valid", $sformatf("%b", dut.sum_valid));
      if ($isunknown(dut.power_valid)) report("power_valid", $sformatf("%b", dut.power_valid));
      if ($isunknown(dut.bank_enable)) report("bank_enable", $sformatf("%b", dut.bank_enable));
      if ($isunknown(dut.bank_write)) report("bank_write", $sformatf("%b", dut.bank_write));
      if ($isunknown(dut.weight_enable)) report("weight_enable", $sformatf("%b", dut.weight_enable));
      if ($isunknown(dut.weight_write)) report("weight_write", $sformatf("%b", dut.weight_write));
      if ($isunknown(dut.beams_read_enable)) report("beams_read_enable", $sformatf("%b", dut.beams_read_enable));
      if ($isunknown(dut.beams_write_enable)) report("beams_write_enable", $sformatf("%b", dut.beams_write_enable));
      if ($isunknown(dut.bist_select)) report("bist_select", $sformatf("%b", dut.bist_select));
    end
  end

  // reset at its minimum length
  // The checks begin after the first edge, not after the whole reset, because the top
  // ungates the partition clock with rst_n already low and the state must be known from then on.
  initial begin
    rst_n = 1'b0;
    @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;

    repeat (CHECK_CYCLES) @(negedge clk_core);

    $display("xprop: rst_n low for %0d cycles from the first clock edge", RESET_CYCLES);
    $display("xprop: %0d core cycles checked, %0d unknown", checks, unknowns);
    if (unknowns == 0) begin
      $display("xprop: PASS");
      $finish;
    end else begin
      $display("xprop: FAIL");
      $fatal(1);
    end
  end

endmodule
