`timescale 1ns / 1ps

module mbist_tb;

  localparam int MACROS = 44;
  localparam int STUCK_WORD = 77;
  localparam int STUCK_BIT = 13;
  localparam logic STUCK_VALUE = 1'b1;

  localparam realtime CORE_HIGH = 0.455;
  localparam realtime CORE_LOW = 0.454;
  localparam realtime REG_PERIOD = 5.0;
  localparam int RAIL_CYCLES = 40;
  localparam int ACK_LIMIT = 64;
  localparam int POWER_UP_LIMIT = 5000;
  localparam int BIST_LIMIT = 20000;
  localparam realtime WATCHDOG = 100_000.0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h0A;
  localparam logic [7:0] REG_BIST_TOP = 8'h20;
  localparam logic [7:0] REG_BIST_ANGLE0 = 8'h21;

  localparam logic [31:0] ID_VALUE = 32'h0D0A_0100;
  localparam logic [31:0] ANGLE_POWER = 32'h1;
  localparam logic [31:0] BIST_BUSY = 32'h10;
  localparam logic [2:0] IDLE = 3'd2;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic cube_tready;
  logic [63:0] point_tdata;
  logic point_tvalid;
  logic point_tlast;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic pwr_ang_req;
  logic pwr_ang_ack = 1'b0;
  logic [19:0] scan_out;

  doa_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .cube_tdata   (128'd0),
    .cube_tvalid  (1'b0),
    .cube_tready  (cube_tready),
    .cube_tlast   (1'b0),
    .cube_tuser   (1'b0),
    .point_tdata  (point_tdata),
    .point_tvalid (point_tvalid),
    .point_tready (1'b1),
    .point_tlast  (point_tlast),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pwr_ang_req  (pwr_ang_req),
    .pwr_ang_ack  (pwr_ang_ack),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out),
    .test_mode    (1'b0)
  );

  // macro table
  string macro_path [MACROS];
  string macro_module [MACROS];
  int macro_words [MACROS];
  int macro_bits [MACROS];
  logic [7:0] macro_register [MACROS];
  int macro_bit [MACROS];
  int accesses [MACROS];
  bit counting = 1'b0;
  int stuck_index = -1;

  longint cycle = 0;
  int errors = 0;

  function automatic void describe_macro(input int index, input string path, input string module_name,
                                         input int words, input int bits, input logic [7:0] register,
                                         input int bit_index);
    macro_path[index] = path;
    macro_module[index] = module_name;
    macro_words[index] = words;
    macro_bits[index] = bits;
    macro_register[index] = register;
    macro_bit[index] = bit_index;
    accesses[index] = 0;
  endfunction

  `include "mbist_macros.svh"

  function automatic void fail(input string message);
    $display("error: %s (cycle %0d, %0t)", message, cycle, $realtime);
    errors++;
  endfunction

  // clocks
  always begin
    #(CORE_LOW);
    clk_core = 1'b1;
    #(CORE_HIGH);
    clk_core = 1'b0;
  end

  always begin
    #(REG_PERIOD / 2);
    clk_reg = 1'b1;
    #(REG_PERIOD / 2);
    clk_reg = 1'b0;
  end

  always @(posedge clk_core) cycle++;

  initial begin
    #(WATCHDOG);
    fail("watchdog expired");
    $display("mbist: FAIL");
    $finish;
  end

  // rail
  int rail_count = 0;

  always @(negedge clk_core) begin
    if (pwr_ang_req === pwr_ang_ack || !rst_core_n) begin
      rail_count = 0;
    end else if (++rail_count >= RAIL_CYCLES) begin
      pwr_ang_ack = pwr_ang_req === 1'b1;
      rail_count = 0;
    end
  end

  // register port host
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    result = 'x;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for access to 0x%02h", address));
        $display("mbist: FAIL");
        $finish;
      end
    end
    result = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++waited > 2 * ACK_LIMIT) begin
        fail($sformatf("reg_ack stayed high after access to 0x%02h", address));
        $display("mbist: FAIL");
        $finish;
      end
    end
  endtask

  task automatic reg_set(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_get(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
    if ($isunknown(data)) fail($sformatf("register 0x%02h reads %b", address, data));
  endtask

  // test
  initial begin
    string stuck_path;
    logic [31:0] value;
    logic [31:0] status [5];
    longint limit;
    longint start_cycle;
    longint bist_cycles;
    int busy_seen;
    int passed;
    int failed;
    bit macro_failed;

    if (MACRO_COUNT != MACROS) fail($sformatf("%0d macros in the netlists, expected %0d", MACRO_COUNT, MACROS));
    describe_macros();
    if ($value$plusargs("stuck=%s", stuck_path)) begin
      foreach (macro_path[i]) if (macro_path[i] == stuck_path) stuck_index = i;
      if (stuck_index < 0) begin
        fail($sformatf("+stuck names no macro: %s", stuck_path));
      end else begin
        $display("stuck-at-%0d bit %0d of word %0d in %s", STUCK_VALUE, STUCK_BIT, STUCK_WORD, stuck_path);
      end
    end

    // resets
    repeat (16) @(negedge clk_core);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);

    reg_get(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));

    // power up, so that the partition controllers start too
    reg_set(REG_CONTROL, ANGLE_POWER);
    limit = cycle + POWER_UP_LIMIT;
    do begin
      reg_get(REG_STATUS, value);
      if (cycle > limit) begin
        fail($sformatf("sequencer in state %0d, not IDLE", value[2:0]));
        $display("mbist: FAIL");
        $finish;
      end
    end while (value[2:0] !== IDLE);
    $display("sequencer IDLE at cycle %0d", cycle);

    // bist
    counting = 1'b1;
    start_cycle = cycle;
    reg_set(REG_BIST_CONTROL, 32'h1);
    busy_seen = 0;
    limit = cycle + BIST_LIMIT;
    forever begin
      reg_get(REG_STATUS, value);
      if (value[4] !== 1'b1) break;
      busy_seen++;
      if (cycle > limit) begin
        fail("BIST did not finish");
        break;
      end
    end
    bist_cycles = cycle - start_cycle;
    counting = 1'b0;
    if (busy_seen == 0) fail("STATUS never showed BIST busy");
    $display("BIST done within %0d clk_core cycles of the BIST_CONTROL write, %0d busy reads", bist_cycles, busy_seen);

    // status
    for (int r = 0; r < 5; r++) begin
      reg_get(8'(REG_BIST_TOP + r), status[r]);
      $display("register 0x%02h reads %08h", 8'(REG_BIST_TOP + r), status[r]);
      if (status[r][0] !== 1'b1) fail($sformatf("done bit of register 0x%02h not set", 8'(REG_BIST_TOP + r)));
    end
    reg_get(REG_FLAGS, value);
    if (value !== '0) fail($sformatf("FLAGS reads %08h after BIST", value));

    // results
    $display("");
    $display("%-36s %-20s %-9s %-6s %s", "instance", "macro", "size", "result", "cycles");
    passed = 0;
    failed = 0;
    foreach (macro_path[i]) begin
      value = status[macro_register[i] - REG_BIST_TOP];
      macro_failed = value[macro_bit[i]] !== 1'b0;
      if (macro_failed) failed++;
      else passed++;
      $display("%-36s %-20s %-9s %-6s %0d", macro_path[i], macro_module[i],
               $sformatf("%0dx%0d", macro_words[i], macro_bits[i]), macro_failed ? "FAIL" : "pass", accesses[i]);
      if (macro_failed != (i == stuck_index)) begin
        fail($sformatf("%s %s, expected %s", macro_path[i], macro_failed ? "failed" : "passed",
                       i == stuck_index ? "a fail" : "a pass"));
      end
      if (accesses[i] != 10 * macro_words[i]) begin
        fail($sformatf("%s enabled in %0d cycles, March C- takes %0d", macro_path[i], accesses[i],
                       10 * macro_words[i]));
      end
    end
    $display("");
    $display("mbist: %0d passed, %0d failed", passed, failed);
    $display("mbist: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
