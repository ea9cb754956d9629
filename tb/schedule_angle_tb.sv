`timescale 1ns / 1ps

// Schedule of the lanes, seen at the partition's ports.
//
// Each scenario resets the partition, writes two rows into its two slots and
// sends their hit masks. The bench then predicts, from the rules of the
// specification (section Schedule of the lanes) alone, the cycle of each
// det_credit and of the first pk_valid of each detection, and compares them
// with what the partition does. Cycles count from the det_valid of the first
// mask. With pk_credit returned in the cycle after each pk_valid, credits are
// always at hand, so the lanes never wait for the return buffer.
//
// The rules, for detection j, in rising bin order within each mask:
// - a mask becomes the oldest two cycles after its det_valid, or in the cycle
//   after the last take of the mask ahead of it, whichever is later;
// - the search reaches group g of the oldest mask g cycles after the mask
//   becomes the oldest, and after a take it goes on from the group of the
//   taken detection in the next cycle, one group a cycle;
// - the scheduler takes j once the search has reached its group and the lanes
//   have started detection j-1;
// - the lanes start j in the later of the second cycle after its take and the
//   cycle after the last elevation cycle of detection j-1;
// - a detection occupies the lanes for 3072/LANES cycles;
// - det_credit pulses one cycle after the take of the mask's last detection;
// - pk_valid of the first peak is high 26 cycles after the last elevation cycle.

module schedule_angle_tb;

  parameter int LANES = 4;

  localparam int LANE_CYCLES = 3072 / LANES;
  localparam int PEAK_LATENCY = 26;
  localparam int MAX_DETECTIONS = 8;
  localparam int TIMEOUT = 2 * 4 * LANE_CYCLES + 400;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic cw_valid = 1'b0;
  logic cw_first = 1'b0;
  logic [127:0] cw_data = '0;
  logic det_valid = 1'b0;
  logic [7:0] det_row = '0;
  logic [63:0] det_mask = '0;
  logic pk_credit = 1'b0;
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

  doa_angle #(.LANES(LANES)) dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .cw_valid     (cw_valid),
    .cw_first     (cw_first),
    .cw_data      (cw_data),
    .det_valid    (det_valid),
    .det_row      (det_row),
    .det_mask     (det_mask),
    .det_credit   (det_credit),
    .pk_valid     (pk_valid),
    .pk_row       (pk_row),
    .pk_doppler   (pk_doppler),
    .pk_azimuth   (pk_azimuth),
    .pk_elevation (pk_elevation),
    .pk_power     (pk_power),
    .pk_last      (pk_last),
    .pk_credit    (pk_credit),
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

  always #0.4545 clk_core = !clk_core;

  // The bench drives and reads the ports at falling edges only, so no input
  // changes at the rising edge that samples it. Credits are always at hand:
  // pk_credit is returned in the cycle after each pk_valid.
  logic pk_valid_seen = 1'b0;
  always @(negedge clk_core) begin
    pk_credit <= pk_valid_seen;
    pk_valid_seen <= pk_valid;
  end

  // what the partition does, recorded per scenario
  int credit_seen [$];
  int first_peak_seen [$];
  int first_peak_row [$];

  int scenarios = 0;
  int mismatches = 0;
  int detections_checked = 0;
  int idle_starts = 0;
  int last_cycle_takes = 0;

  task automatic step(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // one row of 1024 beats into the next slot
  task automatic write_row(int seed);
    for (int k = 0; k < 1024; k++) begin
      cw_valid <= 1'b1;
      cw_first <= k == 0;
      cw_data <= {4{32'(seed * 1103515245 + k * 12345)}};
      step(1);
    end
    cw_valid <= 1'b0;
    cw_first <= 1'b0;
  endtask

  // masks: det_valid cycle and bits of mask 0 and mask 1
  task automatic run(string name, int valid0, logic [63:0] mask0, int valid1, logic [63:0] mask1);
    int valid [2];
    logic [63:0] mask [2];
    int take [MAX_DETECTIONS];
    int start [MAX_DETECTIONS];
    int finish [MAX_DETECTIONS];
    int row [MAX_DETECTIONS];
    int credit [2];
    int count = 0;
    int previous_take = -1000000;
    int previous_group = 0;
    int oldest;
    int reached;
    int errors = 0;
    int last_peak;
    bit in_detection;

    valid[0] = valid0;
    valid[1] = valid1;
    mask[0] = mask0;
    mask[1] = mask1;

    // prediction from the rules
    for (int m = 0; m < 2; m++) begin
      bit first = 1'b1;
      oldest = valid[m] + 2;
      if (m > 0 && previous_take + 1 > oldest) begin
        oldest = previous_take + 1;
      end
      for (int bin = 0; bin < 64; bin++) begin
        if (mask[m][bin]) begin
          reached = first ? oldest + bin / 8 : previous_take + 1 + bin / 8 - previous_group;
          take[count] = reached;
          if (count > 0 && start[count - 1] > take[count]) begin
            take[count] = start[count - 1];
          end
          start[count] = take[count] + 2;
          if (count > 0 && finish[count - 1] + 1 > start[count]) begin
            start[count] = finish[count - 1] + 1;
          end
          finish[count] = start[count] + LANE_CYCLES - 1;
          row[count] = m + 1;
          if (count > 0 && start[count] == take[count] + 2 && take[count] >= finish[count - 1]) begin
            idle_starts++;
          end
          if (count > 0 && take[count] == finish[count - 1]) begin
            last_cycle_takes++;
          end
          previous_take = take[count];
          previous_group = bin / 8;
          first = 1'b0;
          count++;
        end
      end
      credit[m] = previous_take + 1;
    end

    // reset, two rows, then the masks; in the middle of cycle c the bench
    // reads the outputs of cycle c and drives the inputs that the partition
    // samples at its end
    credit_seen.delete();
    first_peak_seen.delete();
    first_peak_row.delete();
    rst_n <= 1'b0;
    step(8);
    rst_n <= 1'b1;
    step(8);
    write_row(2 * scenarios);
    write_row(2 * scenarios + 1);
    step(3);
    in_detection = 1'b0;
    for (int c = 0; c < TIMEOUT; c++) begin
      if (det_credit) begin
        credit_seen.push_back(c);
      end
      if (pk_valid && !in_detection) begin
        first_peak_seen.push_back(c);
        first_peak_row.push_back(int'(pk_row));
      end
      if (pk_valid) begin
        in_detection = !pk_last;
      end
      det_valid <= c == valid[0] || c == valid[1];
      det_row <= c == valid[0] ? 8'd1 : 8'd2;
      det_mask <= c == valid[0] ? mask[0] : mask[1];
      if (first_peak_seen.size() == count && c > finish[count - 1] + PEAK_LATENCY + 8) begin
        break;
      end
      step(1);
    end
    det_valid <= 1'b0;
    step(1);

    // comparison
    if (credit_seen.size() != 2) begin
      $display("schedule: %s: %0d det_credit pulses, expected 2", name, credit_seen.size());
      errors++;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (credit_seen[m] != credit[m]) begin
          $display("schedule: %s: det_credit of mask %0d in cycle %0d, expected %0d", name, m, credit_seen[m], credit[m]);
          errors++;
        end
      end
    end
    if (first_peak_seen.size() != count) begin
      $display("schedule: %s: %0d detections returned peaks, expected %0d", name, first_peak_seen.size(), count);
      errors++;
    end else begin
      for (int j = 0; j < count; j++) begin
        last_peak = finish[j] + PEAK_LATENCY;
        if (first_peak_seen[j] != last_peak || first_peak_row[j] != row[j]) begin
          $display("schedule: %s: detection %0d (row %0d) first pk_valid in cycle %0d, expected %0d (taken %0d, started %0d)",
                   name, j, first_peak_row[j], first_peak_seen[j], last_peak, take[j], start[j]);
          errors++;
        end
        detections_checked++;
      end
    end
    scenarios++;
    if (errors != 0) begin
      mismatches++;
    end
  endtask

  initial begin
    int end_first;
    int valid;
    string name;
    int second_bins [5] = '{0, 7, 8, 56, 63};
    int early [3] = '{1, 2, 3};
    int pair_bins [2] = '{0, 63};

    // the worked example of the specification: bins 2 and 52 at an idle partition
    run("example", 0, (64'd1 << 2) | (64'd1 << 52), 3000, 64'd1);

    // a second mask whose detection is taken around the last elevation cycle
    // of the first mask's detection in bin 0, for detections in groups 0, 1 and 7
    end_first = 4 + LANE_CYCLES - 1;
    foreach (second_bins[i]) begin
      for (int offset = -4; offset <= 3; offset++) begin
        valid = end_first - 2 - second_bins[i] / 8 + offset;
        name = $sformatf("bin 0, then bin %0d at %0d", second_bins[i], valid);
        run(name, 0, 64'd1, valid, 64'd1 << second_bins[i]);
      end
    end

    // the first detection in group 7, taken 7 cycles later
    end_first = 11 + LANE_CYCLES - 1;
    for (int offset = -4; offset <= 3; offset++) begin
      valid = end_first - 2 + offset;
      name = $sformatf("bin 63, then bin 0 at %0d", valid);
      run(name, 0, 64'd1 << 63, valid, 64'd1);
    end

    // a second mask that arrives while the first detection waits to start
    foreach (early[i]) begin
      foreach (pair_bins[k]) begin
        name = $sformatf("bin 5, then bins %0d and 40 at %0d", pair_bins[k], early[i]);
        run(name, 0, 64'd1 << 5, early[i], (64'd1 << pair_bins[k]) | (64'd1 << 40));
      end
    end

    $display("schedule: LANES %0d, %0d scenarios, %0d detections checked, %0d started after an idle lane cycle (%0d of them taken in the last elevation cycle of the detection before), %0d scenarios with mismatches",
             LANES, scenarios, detections_checked, idle_starts, last_cycle_takes, mismatches);
    if (mismatches == 0 && detections_checked > 0 && last_cycle_takes > 0) begin
      $display("schedule: PASS");
    end else begin
      $display("schedule: FAIL");
    end
    $finish;
  end

endmodule
