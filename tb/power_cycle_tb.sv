`timescale 1ns / 1ps

module power_cycle_tb;

  localparam int MAX_FRAMES = 8;
  localparam int MAX_BEATS = 48 * 1024;
  localparam int MAX_POINTS = 1024;
  localparam logic [63:0] NO_POINT = '1;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_FRAME_ROWS = 8'h04;
  localparam logic [7:0] REG_CFAR_ALPHA = 8'h05;
  localparam logic [7:0] REG_VSTEP = 8'h06;
  localparam logic [7:0] REG_EGO_VX = 8'h07;
  localparam logic [7:0] REG_EGO_VY = 8'h08;
  localparam logic [7:0] REG_EGO_VZ = 8'h09;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h10;
  localparam logic [7:0] REG_TABLE_DATA = 8'h11;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h30;
  localparam logic [7:0] REG_POINT_COUNT = 8'h31;

  localparam logic [31:0] ANGLE_POWER = 32'h1;
  localparam logic [31:0] ANGLE_RUN = 32'h2;

  localparam int OFF = 0;
  localparam int IDLE = 2;
  localparam int RUNNING = 3;
  localparam int DRAIN = 4;

  localparam int RAIL_RISE_CYCLES = 40;
  localparam int RAIL_FALL_CYCLES = 60;
  localparam int STALL_CYCLES = 30000;
  localparam int REPORT_LIMIT = 12;
  localparam int ERROR_TAIL_CYCLES = 64;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [127:0] cube_tdata = '0;
  logic cube_tvalid = 1'b0;
  logic cube_tready;
  logic cube_tlast = 1'b0;
  logic cube_tuser = 1'b0;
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
    .cube_tdata   (cube_tdata),
    .cube_tvalid  (cube_tvalid),
    .cube_tready  (cube_tready),
    .cube_tlast   (cube_tlast),
    .cube_tuser   (cube_tuser),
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

  // bench state
  int error_count = 0;
  int reports = 0;
  longint cycle = 0;
  longint first_error_cycle = -1;
  bit reset_done = 1'b0;
  bit release_early = 1'b0;
  string open_clamp_name = "";
  int open_clamp_index = -1;

  // rail phases: 0 before the cycle, 1 rail off, 2 rail up with isolation on, 3 after power-up
  int phase = 0;
  realtime rail_off_time = 0.0;
  realtime rail_on_time = 0.0;
  realtime isolation_off_time = 0.0;
  bit isolation_on = 1'b1;
  logic sequencer_isolate_seen = 1'b1;
  int angle_released = 0;
  // partitions whose power-up forces wait for their first clock edge
  bit [3:0] release_pending = '0;

  bit top_input_known [];
  bit top_loaded [];
  bit top_watched [];
  bit top_loaded_later [];
  int top_listed [];
  bit pin_unloaded [];
  int watched_count = 0;
  int loaded_later = 0;
  string early_unknowns [$];
  string later_unknowns [$];

  function automatic void fail(string message, bit always_report = 1'b0);
    error_count++;
    if (first_error_cycle < 0) first_error_cycle = cycle;
    if (reports < REPORT_LIMIT || always_report) $display("error: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    reports++;
  endfunction

  function automatic string phase_name();
    case (phase)
      1: return "while the rail is off";
      2: return "while the rail comes up";
      3: return "after power-up";
      default: return "before the power cycle";
    endcase
  endfunction

  // case data
  logic [31:0] params [0:8 + 2 * MAX_FRAMES - 1];
  logic [31:0] weights [0:1023];
  logic [31:0] cosine [0:255];
  logic [127:0] cube [0:MAX_BEATS - 1];
  logic [63:0] points [0:MAX_POINTS - 1];
  int frame_rows;
  int frame_total;
  int frame_mode [MAX_FRAMES];
  int frame_count [MAX_FRAMES];
  int frame_offset [MAX_FRAMES];

  // generated force and watch lists
  `include "power_cycle_lists.svh"

  // clocks
  always begin
    #0.454;
    clk_core = 1'b1;
    #0.455;
    clk_core = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      clk_reg = 1'b1;
      #2.5;
      clk_reg = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk_core) cycle = cycle + 1;

  // regulator
  int rail_count = 0;
  bit rail_running = 1'b0;

  always @(negedge clk_core) begin
    if (rail_running) begin
      if (pwr_ang_req !== pwr_ang_ack) begin
        rail_count++;
        if (release_early && phase == 1 && pwr_ang_req && rail_count == RAIL_RISE_CYCLES - 1) begin
          $display("power_cycle: isolation released early, one cycle before pwr_ang_ack rises");
          release_isolation_early();
        end
        if (rail_count >= (pwr_ang_req ? RAIL_RISE_CYCLES : RAIL_FALL_CYCLES)) begin
          pwr_ang_ack = pwr_ang_req;
          rail_count = 0;
          if (!pwr_ang_ack) rail_off();
          if (pwr_ang_ack && phase == 1) rail_on();
        end
      end else begin
        rail_count = 0;
      end
    end
  end

  // power-off state of the partitions
  task automatic rail_off();
    phase = 1;
    rail_off_time = $realtime;
    sample_top_inputs();
    foreach (top_input_known[i]) begin
      top_watched[i] = top_input_known[i];
      if (top_watched[i]) begin
        watched_count++;
      end else begin
        top_listed[i] = top_loaded[i] ? 2 : 1;
      end
    end
    check_outputs_armed();

    if (open_clamp_index >= 0) begin
      open_clamp(open_clamp_index);
      $display("power_cycle: isolation input of the clamp of %s tied inactive", pin_names[open_clamp_index]);
    end
    force_angle0();
    force_angle1();
    force_angle2();
    force_angle3();
    $display("power_cycle: pwr_ang_ack fell at %0.1f ns, %0d partition flops forced to x", rail_off_time, 4 * ANGLE_FLOPS);
  endtask

  // power-up state of the partitions
  // the forces hold through each partition's first clock edge, at which every
  // flop loads from the power-up values and the output registers load x
  task automatic wake_partitions();
    wake_angle0();
    wake_angle1();
    wake_angle2();
    wake_angle3();
    angle_released = 0;
    release_pending = 4'b1111;
  endtask

  // The releases run in static processes. Forked with join_none from the
  // automatic task above, they never ran in Icarus on the final netlists (a
  // counter of the forked releases stayed 0 while the partition clocks ran),
  // and the power-up forces stayed in place.
  always @(posedge dut.u_angle0.clk_core) if (release_pending[0]) begin
    @(negedge clk_core);
    release_angle0();
    release_pending[0] = 1'b0;
    angle_released++;
  end
  always @(posedge dut.u_angle1.clk_core) if (release_pending[1]) begin
    @(negedge clk_core);
    release_angle1();
    release_pending[1] = 1'b0;
    angle_released++;
  end
  always @(posedge dut.u_angle2.clk_core) if (release_pending[2]) begin
    @(negedge clk_core);
    release_angle2();
    release_pending[2] = 1'b0;
    angle_released++;
  end
  always @(posedge dut.u_angle3.clk_core) if (release_pending[3]) begin
    @(negedge clk_core);
    release_angle3();
    release_pending[3] = 1'b0;
    angle_released++;
  end

  task automatic rail_on();
    phase = 2;
    rail_on_time = $realtime;
    wake_partitions();
    $display("power_cycle: pwr_ang_ack rose at %0.1f ns", rail_on_time);
  endtask

  // isolation
  // the link registers follow the sequencer one cycle later
  bit clamp_reported = 1'b0;
  int clamp_cycles = 0;

  always @(negedge clk_core) begin
    if (reset_done) begin
      if (isolation_on && !sequencer_isolate_seen) begin
        isolation_on = 1'b0;
        if (phase == 2) begin
          isolation_off_time = $realtime;
          for (int k = 0; k < CLAMPS; k++) pin_unloaded[k] = $isunknown(partition_pins[k]);
          if (release_early) restore_isolation();
          phase = 3;
        end
        $display("power_cycle: isolation released at %0.1f ns", $realtime);
      end else if (!isolation_on && sequencer_isolate_seen) begin
        isolation_on = 1'b1;
      end
      sequencer_isolate_seen = sequencer_isolate;

      if (isolation_on && clamp_outputs !== '0) begin
        clamp_cycles++;
        if (!clamp_reported) begin
          for (int k = 0; k < CLAMPS; k++) begin
            if (clamp_outputs[k] !== 1'b0) begin
              fail($sformatf("clamp output of %s is %b while isolation is on", pin_names[k], clamp_outputs[k]), 1'b1);
              break;
            end
          end
          clamp_reported = 1'b1;
        end
      end
      if (!isolation_on) clamp_reported = 1'b0;
      if (phase == 1 && !isolation_on) fail("isolation is off while the rail is off");
    end
  end

  always @(partition_pins) begin
    if (phase == 3) begin
      for (int k = 0; k < CLAMPS; k++) if (pin_unloaded[k] && !$isunknown(partition_pins[k])) pin_unloaded[k] = 1'b0;
    end
  end

  // top flops
  function automatic void top_flop_changed(input int i, input logic value);
    int pin;
    if (!reset_done) return;
    if (phase == 0) begin
      if (!$isunknown(value)) begin
        top_loaded[i] = 1'b1;
      end else if (top_loaded[i] && early_unknowns.size() < 40) begin
        early_unknowns.push_back($sformatf("%s at cycle %0d", top_flop_names[i], cycle));
      end
      return;
    end
    if (!top_watched[i]) begin
      if (!$isunknown(value)) begin
        if (!top_loaded_later[i]) loaded_later++;
        top_loaded_later[i] = 1'b1;
      end else if (top_loaded_later[i] && later_unknowns.size() < 20) begin
        later_unknowns.push_back($sformatf("%s at cycle %0d %s", top_flop_names[i], cycle, phase_name()));
      end
      return;
    end
    if (!$isunknown(value)) return;

    pin = top_flop_capture[i];
    if (phase == 3 && pin >= 0 && pin_unloaded[pin]) begin
      top_listed[i] = 3;
      return;
    end
    if (pin >= 0) begin
      fail($sformatf("top flop %s, which captures %s, went unknown %s", top_flop_names[i], pin_names[pin], phase_name()));
    end else begin
      fail($sformatf("top flop %s went unknown %s", top_flop_names[i], phase_name()));
    end
    top_watched[i] = 1'b0;
  endfunction

  // outputs
  bit [6:0] output_armed = '0;
  string output_names [7] = '{"pwr_ang_req", "cube_tready", "point_tvalid", "point_tlast", "point_tdata",
                              "reg_ack", "reg_rdata"};

  function automatic void check_output(input int index, input bit unknown);
    if (!unknown) begin
      output_armed[index] = 1'b1;
    end else if (output_armed[index]) begin
      fail($sformatf("%s is unknown %s", output_names[index], phase_name()));
      output_armed[index] = 1'b0;
    end
  endfunction

  function automatic void check_outputs_armed();
    for (int index = 0; index < 7; index++) begin
      if (!output_armed[index]) $display("note: %s is not yet known when the rail goes off", output_names[index]);
    end
  endfunction

  always @(negedge clk_core) begin
    if (reset_done) begin
      check_output(0, $isunknown(pwr_ang_req));
      check_output(1, $isunknown(cube_tready));
      check_output(2, $isunknown(point_tvalid));
      check_output(3, $isunknown(point_tlast));
      check_output(4, $isunknown(point_tdata));
    end
  end

  always @(negedge clk_reg) begin
    if (reset_done) begin
      check_output(5, $isunknown(reg_ack));
      check_output(6, $isunknown(reg_rdata));
    end
  end

  always @(negedge clk_core) begin
    if (cycle % 10000 == 0) begin
      $display("power_cycle: cycle %0d, phase %0d", cycle, phase);
      $fflush;
    end
  end

  // errors end the run after a short tail
  always @(negedge clk_core) begin
    if (first_error_cycle >= 0 && cycle > first_error_cycle + ERROR_TAIL_CYCLES) finish_run();
  end

  task automatic load_case(input string name);
    string folder;
    int total;
    folder = {"tests/cases/", name, "/"};
    foreach (params[i]) params[i] = '0;
    foreach (points[i]) points[i] = NO_POINT;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "weights.hex"}, weights);
    $readmemh({folder, "cosine.hex"}, cosine);
    $readmemh({folder, "cube.hex"}, cube);
    $readmemh({folder, "points.hex"}, points);
    frame_rows = params[0];
    frame_total = params[7];
    if (frame_rows < 9 || frame_total < 1 || frame_total > MAX_FRAMES || frame_total * frame_rows * 1024 > MAX_BEATS) begin
      fail($sformatf("case %s: unreadable params.hex", name));
      finish_run();
    end
    total = 0;
    for (int f = 0; f < frame_total; f++) begin
      frame_mode[f] = params[8 + 2 * f];
      frame_count[f] = params[9 + 2 * f];
      frame_offset[f] = total;
      total += frame_count[f];
    end
    if (total >= MAX_POINTS || points[total] !== NO_POINT || points[total - 1] === NO_POINT) begin
      fail($sformatf("case %s: points.hex does not hold the %0d points of params.hex", name, total));
      finish_run();
    end
    // the reload after power-up writes one table into all four partitions
    for (int i = 256; i < 1024; i++) begin
      if (weights[i] !== weights[i % 256]) begin
        fail($sformatf("case %s: the partitions have different weights", name));
        finish_run();
      end
    end
    $display("case %s: %0d frames of %0d rows, %0d points", name, frame_total, frame_rows, total);
  endtask

  // register port host
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++waited > 400) begin
        fail($sformatf("no reg_ack for 0x%02h", address));
        finish_run();
      end
    end
    result = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++waited > 800) begin
        fail($sformatf("reg_ack stayed high after 0x%02h", address));
        finish_run();
      end
    end
  endtask

  task automatic reg_set(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  bit [7:0] states_seen = '0;

  task automatic wait_state(input int state, input int limit_cycles);
    logic [31:0] status;
    longint limit;
    limit = cycle + limit_cycles;
    forever begin
      reg_access(1'b0, REG_STATUS, '0, status);
      states_seen[status[2:0]] = 1'b1;
      if (status[2:0] == state) return;
      if (cycle > limit) begin
        fail($sformatf("sequencer in state %0d, expected %0d", status[2:0], state));
        finish_run();
      end
    end
  endtask

  // the write after the 256 weights lands on ELEV_SHIFT at cfg index 256
  task automatic load_weights();
    reg_set(REG_TABLE_ADDR, 32'h0007_0000);
    for (int i = 0; i < 256; i++) reg_set(REG_TABLE_DATA, weights[i]);
    reg_set(REG_TABLE_DATA, params[6]);
  endtask

  task automatic set_parameters();
    reg_set(REG_FRAME_ROWS, params[0]);
    reg_set(REG_CFAR_ALPHA, params[1]);
    reg_set(REG_VSTEP, params[2]);
    reg_set(REG_EGO_VX, params[3]);
    reg_set(REG_EGO_VY, params[4]);
    reg_set(REG_EGO_VZ, params[5]);
  endtask

  task automatic power_up();
    reg_set(REG_CONTROL, ANGLE_POWER);
    wait_state(IDLE, 5000);
    if (pwr_ang_req !== 1'b1 || pwr_ang_ack !== 1'b1) fail("rail handshake not up in IDLE");
  endtask

  // cube source
  int source_queue [$];
  bit source_active = 1'b0;
  bit source_taken = 1'b0;
  int source_frame = 0;
  int source_beat = 0;
  int expected_frames [$];
  longint last_progress = 0;

  always @(negedge clk_core) begin
    if (source_taken) begin
      if (source_beat == 0) expected_frames.push_back(source_frame);
      source_beat++;
      last_progress = cycle;
      if (source_beat == frame_rows * 1024) source_active = 1'b0;
      cube_tvalid = 1'b0;
    end
    if (!source_active && source_queue.size() > 0) begin
      source_frame = source_queue.pop_front();
      source_beat = 0;
      source_active = 1'b1;
    end
    if (source_active) begin
      cube_tdata = cube[source_frame * frame_rows * 1024 + source_beat];
      cube_tlast = (source_beat % 1024 == 1023);
      cube_tuser = (source_beat == 0);
      cube_tvalid = 1'b1;
    end
    source_taken = cube_tvalid && cube_tready === 1'b1;
  end

  // point sink
  logic [63:0] received [$];
  int frames_checked = 0;
  int points_checked = 0;
  int frames_by_kind [2] = '{0, 0};

  function automatic void check_frame();
    logic [63:0] point;
    bit matched [MAX_POINTS];
    int frame;
    int found;
    string kind;

    if (expected_frames.size() == 0) begin
      fail($sformatf("a frame of %0d points arrived that was not sent", received.size()));
      received.delete();
      return;
    end
    frame = expected_frames.pop_front();

    for (int k = 0; k < frame_count[frame]; k++) matched[k] = 1'b0;
    for (int i = 0; i < received.size(); i++) begin
      point = received[i];
      if (point[62] !== frame_mode[frame][0]) fail($sformatf("frame %0d: point %016h of the wrong kind", frame, point));
      point[61] = 1'b0;
      found = -1;
      for (int k = 0; k < frame_count[frame]; k++) begin
        if (found < 0 && !matched[k] && points[frame_offset[frame] + k] === point) found = k;
      end
      if (found < 0) begin
        fail($sformatf("frame %0d: unexpected point %016h", frame, point));
      end else begin
        matched[found] = 1'b1;
      end
    end
    for (int k = 0; k < frame_count[frame]; k++) begin
      if (!matched[k]) fail($sformatf("frame %0d: missing point %016h", frame, points[frame_offset[frame] + k]));
    end
    kind = frame_mode[frame] ? "angle" : "detection-only";
    $display("power_cycle: frame %0d: %0d %s points %s, %0d expected", frame, received.size(), kind, phase_name(),
             frame_count[frame]);
    frames_by_kind[frame_mode[frame]]++;
    points_checked += received.size();
    frames_checked++;
    received.delete();
  endfunction

  always @(negedge clk_core) begin
    if (reset_done && point_tvalid === 1'b1) begin
      received.push_back(point_tdata);
      if (point_tdata[61] !== point_tlast) fail($sformatf("point %016h with point_tlast %b", point_tdata, point_tlast));
      last_progress = cycle;
      if (point_tlast) check_frame();
    end
  end

  task automatic wait_frames(input int count);
    last_progress = cycle;
    while (frames_checked < count) begin
      @(negedge clk_core);
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no progress, %0d of %0d frames received", frames_checked, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_beat(input int frame, input int beat);
    while (!(source_frame == frame && source_beat >= beat) && !(source_frame > frame)) @(negedge clk_core);
  endtask

  // summary
  task automatic finish_run();
    int listed [4] = '{0, 0, 0, 0};
    foreach (top_listed[i]) listed[top_listed[i]]++;
    foreach (top_listed[i]) begin
      case (top_listed[i])
        1: $display("listed: %s unknown when the rail went off, not loaded since reset", top_flop_names[i]);
        2: $display("listed: %s had an unknown D when the rail went off", top_flop_names[i]);
        3: $display("listed: %s captured %s after power-up, a partition output not loaded since the partition reset",
                    top_flop_names[i], pin_names[top_flop_capture[i]]);
        default: ;
      endcase
    end
    foreach (later_unknowns[k]) $display("note: listed top flop %s went from known to unknown again", later_unknowns[k]);
    if (error_count > 0) begin
      foreach (early_unknowns[k]) $display("note: top flop %s went from known to unknown before the power cycle", early_unknowns[k]);
    end
    $display("power_cycle: %0d top flops, %0d watched from the rail going off, %0d of the others loaded later",
             TOP_FLOPS, watched_count, loaded_later);
    $display("power_cycle: %0d listed as not loaded since reset, %0d with an unknown D at rail off, %0d as copies of unloaded partition outputs",
             listed[1], listed[2], listed[3]);
    $display("power_cycle: %0d clamp outputs checked, %0d cycles with one of them not 0 while isolation was on",
             CLAMPS, clamp_cycles);
    $display("power_cycle: %0d partition flops and %0d macros forced in each copy", ANGLE_FLOPS, ANGLE_MACROS);
    $display("power_cycle: %0d frames (%0d angle, %0d detection-only) with %0d points checked",
             frames_checked, frames_by_kind[1], frames_by_kind[0], points_checked);
    $display("power_cycle: rail off from %0.1f ns to %0.1f ns, isolation released at %0.1f ns, simulated time %0.1f ns",
             rail_off_time, rail_on_time, isolation_off_time, $realtime);
    if (error_count == 0) begin
      $display("power_cycle: PASS");
      $finish;
    end else begin
      $display("power_cycle: FAIL, %0d errors", error_count);
      $fatal(1);
    end
  endtask

  initial begin
    #(400_000.0);
    fail("watchdog expired");
    finish_run();
  end

  realtime dump_from = 0.0;
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      void'($value$plusargs("dump_from=%f", dump_from));
      #(dump_from);
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      $dumpvars(0, dut.u_angle0);
    end
  end

  // sequence
  int first_frames;

  initial begin
    release_early = $test$plusargs("release_early");
    first_frames = $test$plusargs("skip_first_frame") ? 0 : 1;
    top_input_known = new[TOP_FLOPS];
    top_loaded = new[TOP_FLOPS];
    top_watched = new[TOP_FLOPS];
    top_loaded_later = new[TOP_FLOPS];
    top_listed = new[TOP_FLOPS];
    pin_unloaded = new[CLAMPS];
    load_case("power");

    // the top macros start from zeros to keep words that were never written out
    // of the run. +memories_unknown leaves them unknown.
    if (!$test$plusargs("memories_unknown")) clear_top_memories();

    repeat (24) @(negedge clk_core);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
    foreach (top_loaded[i]) top_loaded[i] = !$isunknown(top_flop_output(i));
    reset_done = 1'b1;

    // the partition clocks are x until the core reset has reached their gates,
    // so the power-up state is set only once they are gated low
    if (dut.u_angle0.clk_core !== 1'b0 || dut.u_angle3.clk_core !== 1'b0) fail("partition clocks not gated low after reset");
    wake_partitions();
    if ($value$plusargs("open_clamp=%s", open_clamp_name)) begin
      foreach (pin_names[k]) if (pin_names[k] == open_clamp_name) open_clamp_index = k;
      if (open_clamp_index < 0) begin
        fail($sformatf("+open_clamp names no partition output: %s", open_clamp_name));
        finish_run();
      end
    end
    rail_running = 1'b1;

    // angle operation
    // the first tables go straight into the macros, which saves 512 register
    // writes. the reload after the power cycle uses the port.
    power_up();
    preload_tables();
    reg_set(REG_TABLE_ADDR, 32'h0007_0100);
    reg_set(REG_TABLE_DATA, params[6]);
    set_parameters();
    reg_expect(REG_FLAGS, '0, "FLAGS after loading");
    reg_set(REG_CONTROL, ANGLE_POWER | ANGLE_RUN);
    wait_state(RUNNING, 2000);
    if (first_frames > 0) begin
      source_queue.push_back(0);
      wait_beat(0, 3 * 1024);
    end

    // power-down during the frame
    reg_set(REG_CONTROL, ANGLE_POWER);
    states_seen = '0;
    wait_state(IDLE, 40000);
    if (first_frames > 0 && !states_seen[DRAIN]) fail("STATUS never showed DRAIN after ANGLE_RUN was cleared");
    reg_set(REG_CONTROL, '0);
    wait_state(OFF, 5000);
    wait (phase == 1);
    wait_frames(first_frames);

    // detection-only frames with the rail off
    source_queue.push_back(2);
    source_queue.push_back(3);
    wait_frames(first_frames + 2);
    if (phase != 1) fail("the rail came up before the detection-only frames were done");

    // power-up, reload and angle operation again
    power_up();
    if (angle_released != 4) fail($sformatf("%0d of 4 partitions clocked after power-up", angle_released));
    load_weights();
    reg_expect(REG_FLAGS, '0, "FLAGS after the weight reload");
    reg_set(REG_CONTROL, ANGLE_POWER | ANGLE_RUN);
    wait_state(RUNNING, 2000);
    source_queue.push_back(4);
    wait_frames(first_frames + 3);
    reg_expect(REG_FRAME_COUNT, first_frames + 3, "FRAME_COUNT");
    reg_expect(REG_POINT_COUNT, points_checked, "POINT_COUNT");
    finish_run();
  end

endmodule
