module doa_tb;

  localparam int MAX_FRAMES = 8;
  localparam int MAX_BEATS = 48 * 1024;
  localparam int MAX_POINTS = 8192;
  localparam logic [63:0] NO_POINT = '1;
  localparam logic [63:0] LAST_BIT = 64'h2000_0000_0000_0000;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_FRAME_ROWS = 8'h04;
  localparam logic [7:0] REG_CFAR_ALPHA = 8'h05;
  localparam logic [7:0] REG_VSTEP = 8'h06;
  localparam logic [7:0] REG_EGO_VX = 8'h07;
  localparam logic [7:0] REG_EGO_VY = 8'h08;
  localparam logic [7:0] REG_EGO_VZ = 8'h09;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h0A;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h10;
  localparam logic [7:0] REG_TABLE_DATA = 8'h11;
  localparam logic [7:0] REG_BIST_TOP = 8'h20;
  localparam logic [7:0] REG_BIST_ANGLE0 = 8'h21;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h30;
  localparam logic [7:0] REG_POINT_COUNT = 8'h31;

  localparam logic [31:0] ID_VALUE = 32'h0D0A_0100;
  localparam logic [31:0] ANGLE_POWER = 32'h1;
  localparam logic [31:0] ANGLE_RUN = 32'h2;
  localparam logic [31:0] TABLE_DROP = 32'h1;
  localparam logic [31:0] CUBE_FORMAT = 32'h2;
  localparam logic [31:0] BIST_REFUSED = 32'h4;
  localparam logic [31:0] FRAME_IN_PROGRESS = 32'h8;
  localparam logic [31:0] BIST_BUSY = 32'h10;

  localparam int OFF = 0;
  localparam int POWER_UP = 1;
  localparam int IDLE = 2;
  localparam int RUNNING = 3;
  localparam int DRAIN = 4;
  localparam int POWER_DOWN = 5;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam realtime REG_PERIOD = 5.0;

  string test_name = "workload";
  int unsigned seed = 1;
  realtime core_period = 0.909;
  realtime core_high = 0.455;
  realtime core_low = 0.454;
  realtime reg_phase = 0.0;
  realtime reg_stretch = 0.0;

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
  logic point_tready = 1'b0;
  logic point_tlast;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic pwr_ang_req;
  logic pwr_ang_ack = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic test_mode = 1'b0;

  doa_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .cube_tdata(cube_tdata),
    .cube_tvalid(cube_tvalid),
    .cube_tready(cube_tready),
    .cube_tlast(cube_tlast),
    .cube_tuser(cube_tuser),
    .point_tdata(point_tdata),
    .point_tvalid(point_tvalid),
    .point_tready(point_tready),
    .point_tlast(point_tlast),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pwr_ang_req(pwr_ang_req),
    .pwr_ang_ack(pwr_ang_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode)
  );

  // case data
  logic [31:0] params [0:8 + 2 * MAX_FRAMES - 1];
  logic [31:0] weights [0:1023];
  logic [31:0] cosine [0:255];
  logic [127:0] cube [0:MAX_BEATS - 1];
  logic [63:0] points [0:MAX_POINTS - 1];
  string case_name = "";
  int frame_rows = 9;
  logic [31:0] cfar_alpha = '0;
  logic [31:0] vstep = '0;
  logic [31:0] ego_vx = '0;
  logic [31:0] ego_vy = '0;
  logic [31:0] ego_vz = '0;
  logic [31:0] elev_shift = '0;
  int frame_total = 0;
  int frame_mode [MAX_FRAMES];
  int frame_count [MAX_FRAMES];
  int frame_offset [MAX_FRAMES];

  // bench state
  bit test_started = 1'b0;
  bit test_finished = 1'b0;
  int error_count = 0;
  bit checks_armed = 1'b0;
  longint cycle = 0;
  realtime core_edge_time = 0.0;
  realtime reg_edge_time = 0.0;
  longint last_progress = 0;
  longint stall_limit = 30000;

  int core_reset_edges = 0;
  int core_reset_recent = 0;
  int reg_reset_edges = 0;
  bit reg_ack_forbidden = 1'b0;

  bit rail_enabled = 1'b0;
  int rail_rise_cycles = 40;
  int rail_fall_cycles = 60;
  int rail_count = 0;
  logic rail_request = 1'b0;

  int source_queue [$];
  bit source_enabled = 1'b1;
  bit source_active = 1'b0;
  bit source_random = 1'b0;
  bit source_taken = 1'b0;
  bit random_strong = 1'b0;
  int source_frame = 0;
  int source_beat = 0;
  int valid_gap_percent = 0;
  int tlast_fault_frame = -1;
  int tlast_fault_beat = 0;
  int tuser_fault_frame = -1;
  longint beats_accepted = 0;
  longint first_beat_cycle = 0;
  int frames_started = 0;
  bit back_to_back = 1'b0;
  longint frame_first_cycle = -1;
  longint frame_last_cycle = -1;
  int expected_frames [$];

  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  bit point_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  bit check_points = 1'b1;
  logic [63:0] received [$];
  longint received_cycle [$];
  logic [63:0] kept_points [$];
  longint kept_cycles [$];
  int frames_checked = 0;
  longint points_taken = 0;
  longint last_point_cycle = 0;

  bit reg_aborted = 1'b0;
  realtime reg_free_time = -1.0;
  realtime reg_longest = 0.0;
  int reg_timeout_cycles = 400;
  bit [7:0] states_seen = '0;

  function automatic void fail(string message);
    $display("error: %s (cycle %0d, %0t)", message, cycle, $realtime);
    error_count++;
    if (error_count >= 10) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  task automatic finish_test();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  function automatic int unsigned text_hash(string text);
    int unsigned value = 17;
    for (int i = 0; i < text.len(); i++) begin
      value = value * 31 + text[i];
    end
    return value;
  endfunction

  function automatic string describe(logic [63:0] point);
    return $sformatf("%016h (empty %0d angle %0d rank %0d row %0d bin %0d beam %0d elev %0d speed %0d level %0d)",
                     point, point[63], point[62], point[60:59], point[58:51], point[50:45], point[44:40],
                     point[39:37], $signed(point[36:21]), point[20:0]);
  endfunction

  // clocks
  task automatic run_core_clock();
    forever begin
      #(core_low);
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  endtask

  // a stretch lengthens one low phase of clk_reg, which moves its phase against clk_core
  task automatic run_reg_clock();
    #(reg_phase);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2 + reg_stretch);
      reg_stretch = 0.0;
    end
  endtask

  task automatic watchdog(input realtime limit);
    #(limit);
    $display("error: watchdog expired at %0t in test %s", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  endtask

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
  end

  // outputs come from registers
  function automatic void core_output_moved(string name);
    if (checks_armed && $realtime != core_edge_time) begin
      fail($sformatf("%s changed between rising edges of clk_core", name));
    end
  endfunction

  function automatic void reg_output_moved(string name);
    if (checks_armed && $realtime != reg_edge_time) begin
      fail($sformatf("%s changed between rising edges of clk_reg", name));
    end
  endfunction

  always @(cube_tready) core_output_moved("cube_tready");
  always @(point_tvalid) core_output_moved("point_tvalid");
  always @(point_tdata) core_output_moved("point_tdata");
  always @(point_tlast) core_output_moved("point_tlast");
  always @(pwr_ang_req) core_output_moved("pwr_ang_req");
  always @(reg_ack) reg_output_moved("reg_ack");
  always @(reg_rdata) reg_output_moved("reg_rdata");

  // reset monitors
  always @(posedge clk_core) begin
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge clk_reg) begin
    reg_reset_edges <= rst_reg_n ? 0 : reg_reset_edges + 1;
  end

  // the third edge in reset is the first at which the two-flop synchronizer has reset the logic
  always @(negedge clk_core) begin
    if (!rst_core_n || core_reset_edges > 0) begin
      core_reset_recent = 6;
    end else if (core_reset_recent > 0) begin
      core_reset_recent--;
    end
    if (checks_armed && core_reset_edges >= 3) begin
      if (cube_tready) fail("cube_tready high during core reset");
      if (point_tvalid) fail("point_tvalid high during core reset");
      if (pwr_ang_req) fail("pwr_ang_req high during core reset");
    end
  end

  always @(negedge clk_reg) begin
    if (checks_armed && reg_reset_edges >= 3 && reg_ack) fail("reg_ack high during register port reset");
    if (reg_ack_forbidden && reg_ack) fail("reg_ack raised while the core was in reset");
  end

  // regulator
  always @(negedge clk_core) begin
    if (rail_enabled) begin
      if (pwr_ang_req && !rail_request && pwr_ang_ack) fail("pwr_ang_req rose while pwr_ang_ack was still high");
      rail_request = pwr_ang_req;
      if (pwr_ang_req != pwr_ang_ack) begin
        rail_count++;
        if (rail_count >= (pwr_ang_req ? rail_rise_cycles : rail_fall_cycles)) begin
          pwr_ang_ack = pwr_ang_req;
          rail_count = 0;
        end
      end else begin
        rail_count = 0;
      end
    end
  end

  // cube source
  function automatic void present_beat();
    if (source_random) begin
      if (beats_accepted % 16 == 0) random_strong = ($urandom_range(19) == 0);
      for (int lane = 0; lane < 8; lane++) begin
        logic [15:0] sample;
        sample = $urandom;
        if (!random_strong) sample = {{10{sample[5]}}, sample[5:0]};
        cube_tdata[16 * lane +: 16] = sample;
      end
      cube_tlast = (beats_accepted % 1024 == 1023) ^ ($urandom_range(999) == 0);
      cube_tuser = ($urandom_range(4999) == 0);
    end else begin
      cube_tdata = cube[source_frame * frame_rows * 1024 + source_beat];
      cube_tlast = (source_beat % 1024 == 1023);
      cube_tuser = (source_beat == 0);
      if (source_frame == tlast_fault_frame && source_beat == tlast_fault_beat) cube_tlast = !cube_tlast;
      if (source_frame == tuser_fault_frame && source_beat == 0) cube_tuser = 1'b0;
    end
    cube_tvalid = 1'b1;
  endfunction

  // inputs change at the falling edge, so a change of cube_tready there would show a path from cube_tvalid
  always @(negedge clk_core) begin
    if (!source_enabled) begin
      cube_tvalid = 1'b0;
      source_taken = 1'b0;
      source_active = 1'b0;
    end else begin
      if (source_taken) begin
        beats_accepted++;
        last_progress = cycle;
        if (!source_random) begin
          if (source_beat == 0) begin
            expected_frames.push_back(source_frame);
            frames_started++;
            if (frames_started == 1) first_beat_cycle = cycle;
            if (back_to_back && frame_last_cycle >= 0 && cycle != frame_last_cycle + 1) begin
              fail($sformatf("frame %0d started %0d cycles after the last beat of the frame before, not in the next cycle",
                             source_frame, cycle - frame_last_cycle));
            end
            frame_first_cycle = cycle;
          end
          source_beat++;
          if (source_beat == frame_rows * 1024) begin
            source_active = 1'b0;
            frame_last_cycle = cycle;
          end
        end
        cube_tvalid = 1'b0;
      end

      if (!cube_tvalid) begin
        if (!source_active && !source_random && source_queue.size() > 0) begin
          source_frame = source_queue.pop_front();
          source_beat = 0;
          source_active = 1'b1;
        end
        if ((source_active || source_random) && $urandom_range(99) >= valid_gap_percent) present_beat();
      end

      source_taken = cube_tvalid && cube_tready;
    end

    if (checks_armed && core_reset_recent == 0 && beats_accepted % 1024 != 0 && !cube_tready) begin
      fail("cube_tready fell inside a row");
    end
  end

  // point sink
  function automatic void check_frame();
    logic [63:0] got [$];
    logic [63:0] want [$];
    int next_rank [int];
    int last_bin [int];
    int frame;
    int i;
    int j;
    int shown;

    if (expected_frames.size() == 0) begin
      fail($sformatf("a frame of %0d points arrived that was not sent", received.size()));
      received.delete();
      received_cycle.delete();
      return;
    end
    frame = expected_frames.pop_front();

    foreach (received[k]) begin
      if (received[k][62] != frame_mode[frame]) begin
        fail($sformatf("frame %0d: point of the wrong kind %s", frame, describe(received[k])));
        break;
      end
    end

    foreach (received[k]) got.push_back(received[k] & ~LAST_BIT);
    got.sort();
    for (int k = 0; k < frame_count[frame]; k++) want.push_back(points[frame_offset[frame] + k]);

    i = 0;
    j = 0;
    shown = 0;
    while (i < got.size() || j < want.size()) begin
      if (j >= want.size() || (i < got.size() && got[i] < want[j])) begin
        if (shown < 6) fail($sformatf("frame %0d: unexpected point %s", frame, describe(got[i])));
        shown++;
        i++;
      end else if (i >= got.size() || want[j] < got[i]) begin
        if (shown < 6) fail($sformatf("frame %0d: missing point %s", frame, describe(want[j])));
        shown++;
        j++;
      end else begin
        i++;
        j++;
      end
    end
    if (shown > 0) begin
      $display("frame %0d: %0d points received, %0d expected, %0d differences", frame, got.size(), want.size(), shown);
    end

    // order inside a detection and a row
    foreach (received[k]) begin
      logic [63:0] point;
      int detection;
      point = received[k];
      detection = point[58:45];
      if (point[63]) continue;
      if (point[62]) begin
        if (!next_rank.exists(detection)) next_rank[detection] = 0;
        if (point[60:59] != next_rank[detection]) fail($sformatf("frame %0d: peak out of rank order %s", frame, describe(point)));
        next_rank[detection] = point[60:59] + 1;
      end else begin
        if (last_bin.exists(point[58:51]) && point[50:45] <= last_bin[point[58:51]]) begin
          fail($sformatf("frame %0d: detection-only point out of bin order %s", frame, describe(point)));
        end
        last_bin[point[58:51]] = point[50:45];
      end
    end

    kept_points = received;
    kept_cycles = received_cycle;
    received.delete();
    received_cycle.delete();
    frames_checked++;
  endfunction

  always @(negedge clk_core) begin
    if (core_reset_recent > 0) begin
      point_stalled = 1'b0;
    end else if (point_stalled) begin
      if (!point_tvalid) begin
        fail("point_tvalid fell before the point was taken");
      end else if (point_tdata !== stalled_data || point_tlast !== stalled_last) begin
        fail($sformatf("point changed while stalled: %016h after %016h", point_tdata, stalled_data));
      end
    end

    case (ready_mode)
      READY_HIGH: point_tready = 1'b1;
      READY_LOW: point_tready = 1'b0;
      default: point_tready = ($urandom_range(99) < ready_percent);
    endcase

    point_stalled = 1'b0;
    if (checks_armed && core_reset_recent == 0 && point_tvalid) begin
      if (point_tlast !== point_tdata[61]) fail($sformatf("point_tlast differs from bit 61 in %016h", point_tdata));
      if (point_tready) begin
        points_taken++;
        last_progress = cycle;
        last_point_cycle = cycle;
        if (check_points) begin
          received.push_back(point_tdata);
          received_cycle.push_back(cycle);
          if (point_tlast) check_frame();
        end
      end else begin
        point_stalled = 1'b1;
        stalled_data = point_tdata;
        stalled_last = point_tlast;
      end
    end
  end

  // register port host
  bit host_request = 1'b0;
  bit host_done = 1'b0;
  bit host_write = 1'b0;
  logic [7:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_result = '0;

  always begin
    realtime start;
    logic [31:0] held;
    bit core_reset_seen;
    int waited;

    wait (host_request);
    host_request = 1'b0;
    reg_aborted = 1'b0;
    host_result = '0;
    if ($realtime != reg_free_time) @(negedge clk_reg);
    while (reg_ack && rst_reg_n) @(negedge clk_reg);

    if (rst_reg_n) begin
      reg_write = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      reg_req = 1'b1;
      start = $realtime;
      core_reset_seen = !rst_core_n;
      held = reg_rdata;
      waited = 0;
      while (reg_req) begin
        @(negedge clk_reg);
        if (!rst_reg_n) begin
          reg_req = 1'b0;
          reg_aborted = 1'b1;
        end else begin
          if (!rst_core_n) core_reset_seen = 1'b1;
          if (reg_ack) begin
            host_result = reg_rdata;
            if (!host_write && host_result !== held) begin
              fail($sformatf("reg_rdata of 0x%02h was not ready a cycle before reg_ack", host_address));
            end
            if (!core_reset_seen && $realtime - REG_PERIOD / 2 - start > reg_longest) begin
              reg_longest = $realtime - REG_PERIOD / 2 - start;
            end
            if (!core_reset_seen && $realtime - REG_PERIOD / 2 - start > 8 * REG_PERIOD + 8 * core_period + 0.01) begin
              fail($sformatf("access to 0x%02h took %0t", host_address, $realtime - REG_PERIOD / 2 - start));
            end
            reg_req = 1'b0;
          end else begin
            held = reg_rdata;
            waited++;
            if (waited > reg_timeout_cycles) begin
              fail($sformatf("no reg_ack for access to 0x%02h", host_address));
              reg_req = 1'b0;
              reg_aborted = 1'b1;
            end
          end
        end
      end

      waited = 0;
      while (!reg_aborted && reg_ack) begin
        @(negedge clk_reg);
        if (!rst_reg_n) begin
          reg_aborted = 1'b1;
        end else if (reg_ack) begin
          if (!host_write && reg_rdata !== host_result) begin
            fail($sformatf("reg_rdata of 0x%02h changed while reg_ack was high", host_address));
          end
          waited++;
          if (waited > reg_timeout_cycles) begin
            fail($sformatf("reg_ack stayed high after access to 0x%02h", host_address));
            reg_aborted = 1'b1;
          end
        end
      end
      if (!reg_aborted) reg_free_time = $realtime;
    end else begin
      reg_aborted = 1'b1;
    end
    host_done = 1'b1;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    host_write = write;
    host_address = address;
    host_data = data;
    host_done = 1'b0;
    host_request = 1'b1;
    wait (host_done);
    result = host_result;
  endtask

  task automatic reg_set(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_get(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_get(address, value);
    if (!reg_aborted && value !== expected) begin
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic wait_state(input int state, input int timeout_cycles);
    logic [31:0] status;
    longint limit;
    limit = cycle + timeout_cycles;
    forever begin
      reg_get(REG_STATUS, status);
      states_seen[status[2:0]] = 1'b1;
      if (status[2:0] == state) return;
      if (cycle > limit) begin
        fail($sformatf("sequencer state %0d, expected %0d", status[2:0], state));
        return;
      end
    end
  endtask

  task automatic clear_flags(input logic [31:0] expected, input string what);
    reg_expect(REG_FLAGS, expected, what);
    reg_set(REG_FLAGS, expected);
    reg_expect(REG_FLAGS, '0, {what, ", after clearing"});
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    int total_points;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (params[i]) params[i] = '0;
    for (int i = 0; i < MAX_POINTS; i++) points[i] = NO_POINT;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "weights.hex"}, weights);
    $readmemh({folder, "cosine.hex"}, cosine);
    $readmemh({folder, "cube.hex"}, cube);
    $readmemh({folder, "points.hex"}, points);

    frame_rows = params[0];
    cfar_alpha = params[1];
    vstep = params[2];
    ego_vx = params[3];
    ego_vy = params[4];
    ego_vz = params[5];
    elev_shift = params[6];
    frame_total = params[7];
    if (frame_rows < 9 || frame_rows > 256 || frame_total < 1 || frame_total > MAX_FRAMES
        || frame_total * frame_rows * 1024 > MAX_BEATS) begin
      fail($sformatf("case %s: unreadable params.hex (%0d rows, %0d frames)", name, frame_rows, frame_total));
      finish_test();
    end

    total_points = 0;
    for (int f = 0; f < frame_total; f++) begin
      frame_mode[f] = params[8 + 2 * f];
      frame_count[f] = params[9 + 2 * f];
      frame_offset[f] = total_points;
      total_points += frame_count[f];
    end
    if (total_points > MAX_POINTS - 1 || points[total_points] !== NO_POINT
        || (total_points > 0 && points[total_points - 1] === NO_POINT)) begin
      fail($sformatf("case %s: points.hex does not hold the %0d points of params.hex", name, total_points));
      finish_test();
    end
    $display("case %s: %0d frames of %0d rows, %0d points", name, frame_total, frame_rows, total_points);
  endtask

  function automatic longint case_points(input int first, input int last);
    longint total;
    total = 0;
    for (int f = first; f <= last; f++) total += frame_count[f];
    return total;
  endfunction

  // setup
  task automatic set_parameters();
    reg_set(REG_FRAME_ROWS, frame_rows);
    reg_set(REG_CFAR_ALPHA, cfar_alpha);
    reg_set(REG_VSTEP, vstep);
    reg_set(REG_EGO_VX, ego_vx);
    reg_set(REG_EGO_VY, ego_vy);
    reg_set(REG_EGO_VZ, ego_vz);
  endtask

  // the write after the 256 weights lands on ELEV_SHIFT at cfg index 256
  task automatic load_weights(input bit each);
    for (int partition = 0; partition < (each ? 4 : 1); partition++) begin
      reg_set(REG_TABLE_ADDR, {13'd0, each ? 3'(partition + 1) : 3'd7, 16'd0});
      for (int i = 0; i < 256; i++) reg_set(REG_TABLE_DATA, weights[256 * partition + i]);
      reg_set(REG_TABLE_DATA, elev_shift);
    end
  endtask

  task automatic load_cosine();
    reg_set(REG_TABLE_ADDR, '0);
    for (int i = 0; i < 256; i++) reg_set(REG_TABLE_DATA, cosine[i]);
  endtask

  task automatic power_up();
    reg_set(REG_CONTROL, ANGLE_POWER);
    wait_state(IDLE, 5000);
    @(negedge clk_core);
    if (!pwr_ang_req || !pwr_ang_ack) fail("rail handshake not up in IDLE");
  endtask

  task automatic start_run();
    reg_set(REG_CONTROL, ANGLE_POWER | ANGLE_RUN);
    wait_state(RUNNING, 2000);
  endtask

  task automatic setup_angle(input bit each);
    power_up();
    load_weights(each);
    load_cosine();
    set_parameters();
    reg_expect(REG_FLAGS, '0, "flags after loading");
    start_run();
  endtask

  // traffic
  task automatic send_frames(input int first, input int last);
    last_progress = cycle;
    for (int f = first; f <= last; f++) source_queue.push_back(f);
  endtask

  task automatic wait_beat(input int frame, input int beat);
    while (!(source_active && source_frame == frame && source_beat >= beat)
           && !(source_frame > frame) && !(source_frame == frame && !source_active && source_queue.size() == 0)) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_source_idle();
    while (source_active || source_queue.size() > 0) begin
      @(negedge clk_core);
      if (cycle - last_progress > stall_limit) begin
        fail("cube input stopped");
        finish_test();
      end
    end
  endtask

  task automatic wait_frames(input int count);
    while (frames_checked < count) begin
      @(negedge clk_core);
      if (cycle - last_progress > stall_limit) begin
        fail($sformatf("no progress: %0d of %0d frames received, %0d beats accepted", frames_checked, count, beats_accepted));
        finish_test();
      end
    end
  endtask

  task automatic expect_counts(input longint frames, input longint total);
    reg_expect(REG_FRAME_COUNT, frames, "FRAME_COUNT");
    reg_expect(REG_POINT_COUNT, total, "POINT_COUNT");
  endtask

  // resets
  task automatic forget_traffic();
    source_queue.delete();
    source_active = 1'b0;
    source_random = 1'b0;
    expected_frames.delete();
    received.delete();
    received_cycle.delete();
    beats_accepted = 0;
    frames_checked = 0;
    last_progress = cycle;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    source_enabled = 1'b0;
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    forget_traffic();
    source_enabled = 1'b1;
    rst_core_n = 1'b1;
  endtask

  // the host drops reg_req with its own reset, so an access in flight is abandoned
  task automatic reg_reset(input int cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (cycles) @(negedge clk_reg);
    if (reg_ack) fail("reg_ack high at the end of register port reset");
    rst_reg_n = 1'b1;
    reg_free_time = $realtime;
  endtask

  // The partitions' reset comes from the sequencer, a few clk_core cycles after
  // rst_core_n falls, through the core reset's synchronizer. Until it arrives,
  // a gate-level top from a random initial state clocks the partitions with
  // whatever its registers hold, and their RTL assertions would judge that
  // state (the gate simulation of run top-h stopped at 0 ns on the slot
  // assertion of u_angle1). Assertions are enabled once the reset has been
  // held for 16 clk_core cycles, and stay enabled through every later reset.
  task automatic power_on_reset();
    repeat (16) @(negedge clk_core);
    $asserton;
    repeat (8) @(negedge clk_core);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_free_time = $realtime;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
    checks_armed = 1'b1;
    rail_enabled = 1'b1;
    last_progress = cycle;
  endtask

  // tests
  localparam int WORKLOAD_FRAMES = 3;

  // first points of successive detections of a row, over the rows with four or more
  function automatic void add_detection_intervals(inout longint interval_sum, inout int interval_count);
    longint first_seen [int];
    longint times [$];

    foreach (kept_points[i]) begin
      int detection;
      detection = kept_points[i][58:45];
      if (!first_seen.exists(detection)) first_seen[detection] = kept_cycles[i];
    end
    for (int row = 0; row < 256; row++) begin
      times.delete();
      for (int bin = 0; bin < 64; bin++) begin
        if (first_seen.exists(row * 64 + bin)) times.push_back(first_seen[row * 64 + bin]);
      end
      if (times.size() < 4) continue;
      times.sort();
      for (int i = 1; i < times.size(); i++) begin
        interval_sum += times[i] - times[i - 1];
        interval_count++;
      end
    end
  endfunction

  task automatic test_workload();
    longint interval_sum;
    int interval_count;
    longint base_beats;
    longint row_end [$];
    longint start_cycle;
    longint end_cycle;
    longint start_beats;
    longint end_beats;
    realtime start_time;
    realtime end_time;
    longint row_three_cycle;
    longint boundary_stall;
    longint largest_stall;

    // partition BIST first, because it erases the weights
    load_case("workload");
    power_up();
    run_bist(32'h1);
    load_weights(1'b0);
    load_cosine();
    set_parameters();
    reg_expect(REG_FLAGS, '0, "flags after loading");
    start_run();
    ready_mode = READY_HIGH;
    valid_gap_percent = 0;
    base_beats = beats_accepted;
    repeat (WORKLOAD_FRAMES) send_frames(0, 0);

    // Row r goes to partition r mod 4 and is tested once row r+4 has arrived, so partition 3 starts
    // last, on the mask of row 3, which cannot leave before the last beat of row 7. The window opens
    // at that beat, a CFAR latency before partition 3 starts, and closes at the last beat of the run.
    interval_sum = 0;
    interval_count = 0;
    start_cycle = -1;
    end_cycle = -1;
    row_three_cycle = -1;
    fork
      begin
        for (int row = 0; row < 16 * WORKLOAD_FRAMES; row++) begin
          wait (beats_accepted == base_beats + 1024 * (row + 1));
          row_end.push_back(cycle);
          if (row == 7) begin
            start_cycle = cycle;
            start_beats = beats_accepted;
            start_time = core_edge_time;
          end
        end
        end_cycle = cycle;
        end_beats = beats_accepted;
        end_time = core_edge_time;
      end

      // the source keeps a beat waiting through the window
      while (end_cycle < 0) begin
        @(posedge clk_core);
        if (start_cycle >= 0 && end_cycle < 0 && !cube_tvalid) fail("cube_tvalid low inside the workload window");
      end

      for (int frame = 0; frame < WORKLOAD_FRAMES; frame++) begin
        wait_frames(frame + 1);
        add_detection_intervals(interval_sum, interval_count);
        if (frame == 0) begin
          foreach (kept_points[i]) begin
            if (kept_points[i][62] && kept_points[i][58:51] == 3 && row_three_cycle < 0) row_three_cycle = kept_cycles[i];
          end
        end
      end
    join
    $display("workload: %0d beats in %0d cycles to the last point", beats_accepted - base_beats,
             last_point_cycle - first_beat_cycle);

    // a peak leaves at the end of its detection's elevation phase, one detection time after the lanes take it
    if (row_three_cycle < 0) begin
      fail("no angle point of row 3 in the first workload frame");
    end else if (row_three_cycle - start_cycle < 768) begin
      fail($sformatf("first point of row 3 only %0d cycles after the last beat of row 7", row_three_cycle - start_cycle));
    end else begin
      $display("workload: partition 3 starts at most %0d cycles into the window", row_three_cycle - start_cycle - 768);
    end

    // Four detections a row keep the input below full rate. Row r+8 needs the slot of row r, which is
    // freed 2816 cycles (three detections and an azimuth phase) after the mask of row r, and that mask
    // comes a CFAR latency after the end of row r+4, so most row starts wait some tens of cycles. Row 8
    // of a later frame waits about a thousand more, because the first mask of a frame is held until the
    // frame before has left the point output.
    boundary_stall = 0;
    largest_stall = 0;
    for (int row = 8; row < 16 * WORKLOAD_FRAMES; row++) begin
      longint stall;
      stall = row_end[row] - row_end[row - 1] - 1024;
      if (row % 16 == 8 && row > 16) boundary_stall += stall;
      if (stall > largest_stall) largest_stall = stall;
    end
    $display("workload: %0d stall cycles at row 8 of the later frames, %0d at other row starts, at most %0d at one",
             boundary_stall, end_cycle - start_cycle - (end_beats - start_beats) - boundary_stall,
             largest_stall);

    if (interval_count == 0) begin
      fail("no row with four detections");
    end else begin
      $display("FIGURE detection_cycles %0.1f", real'(interval_sum) / interval_count);
    end
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", end_time);
    $display("FIGURE workload_cycles %0d", end_cycle - start_cycle);
    $display("FIGURE workload_beats %0d", end_beats - start_beats);
    $display("FIGURE workload_stall_cycles %0d", end_cycle - start_cycle - (end_beats - start_beats));
    expect_counts(WORKLOAD_FRAMES, WORKLOAD_FRAMES * case_points(0, 0));
    expect_bist_held("after the workload frames");

    // The partitions see no other run, so the ranking scene follows here, after the figures.
    run_ranking(WORKLOAD_FRAMES, WORKLOAD_FRAMES * case_points(0, 0));
  endtask

  // done stays set and the fail bits clear from the BIST run until the next start or reset
  task automatic expect_bist_held(input string what);
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(REG_BIST_ANGLE0 + partition, 32'h1, $sformatf("BIST_ANGLE%0d %s", partition, what));
    end
  endtask

  // Ties and near ties between peaks, saturation and ELEV_SHIFT 0. The output is held low until the
  // partitions wait with full return buffers, and the power-down asked for during the frame then
  // waits in DRAIN for its points.
  task automatic run_ranking(input int frames_before, input longint points_before);
    longint beats_before;

    reg_set(REG_CONTROL, ANGLE_POWER);
    wait_state(IDLE, 5000);
    load_case("ranking");
    load_weights(1'b0);
    load_cosine();
    set_parameters();
    reg_expect(REG_FLAGS, '0, "flags after loading the ranking case");
    start_run();

    ready_mode = READY_LOW;
    beats_before = beats_accepted;
    send_frames(0, 0);
    wait_beat(0, 1024);
    reg_set(REG_CONTROL, '0);
    while (cycle - last_progress < 12000) @(negedge clk_core);
    $display("ranking: %0d beats accepted while point_tready was low", beats_accepted - beats_before);
    expect_bist_held("during the ranking frame");
    reg_expect(REG_STATUS, FRAME_IN_PROGRESS | DRAIN, "STATUS while the ranking frame drains");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_frames(frames_before + 1);
    expect_counts(frames_before + 1, points_before + case_points(0, 0));
    wait_state(OFF, 5000);
    @(negedge clk_core);
    if (pwr_ang_req) fail("pwr_ang_req high in OFF");

    // power-down straight from IDLE
    power_up();
    reg_set(REG_CONTROL, '0);
    wait_state(OFF, 5000);
  endtask

  task automatic test_frames();
    logic [31:0] status;

    load_case("frames");
    setup_angle(1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    valid_gap_percent = 10;
    tlast_fault_frame = 0;
    tlast_fault_beat = 2 * 1024 + 100;
    tuser_fault_frame = 2;
    send_frames(0, 2);

    wait_beat(1, 1024);
    reg_get(REG_STATUS, status);
    if (status !== (RUNNING | FRAME_IN_PROGRESS)) fail($sformatf("STATUS %08h in a running frame", status));
    clear_flags(CUBE_FORMAT, "stray cube_tlast");
    wait_beat(2, 1024);
    clear_flags(CUBE_FORMAT, "missing cube_tuser");

    wait_frames(3);
    expect_counts(3, case_points(0, 2));
    reg_expect(REG_STATUS, RUNNING, "STATUS after the frames");
  endtask

  task automatic test_backpressure();
    load_case("backpressure");
    setup_angle(1'b0);
    ready_mode = READY_LOW;
    valid_gap_percent = 0;
    send_frames(0, 1);
    while (frames_started == 0 || cycle < first_beat_cycle + 20500) @(negedge clk_core);
    $display("backpressure: %0d beats accepted while point_tready was low", beats_accepted);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_frames(2);
    expect_counts(2, case_points(0, 1));
  endtask

  task automatic test_power();
    logic [31:0] status;

    load_case("power");
    setup_angle(1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    valid_gap_percent = 0;
    send_frames(0, 3);

    wait_beat(1, 3 * 1024);
    reg_set(REG_CONTROL, '0);
    states_seen = '0;
    wait_state(OFF, 40000);
    if (!states_seen[DRAIN]) fail("STATUS never showed DRAIN on the way to OFF");
    @(negedge clk_core);
    if (pwr_ang_req) fail("pwr_ang_req high in OFF");
    if (!source_active) $display("note: OFF was reached only after frames 2 and 3 had been sent");

    reg_set(REG_TABLE_ADDR, 32'h0007_0000);
    reg_set(REG_TABLE_DATA, 32'h5a5a_5a5a);
    reg_expect(REG_TABLE_ADDR, 32'h0007_0001, "TABLE_ADDR after a dropped write");
    clear_flags(TABLE_DROP, "cfg write while OFF");
    reg_set(REG_TABLE_ADDR, '0);
    reg_set(REG_TABLE_DATA, cosine[0]);
    reg_expect(REG_FLAGS, '0, "cosine write while OFF");

    wait_source_idle();
    power_up();
    load_weights(1'b0);
    start_run();
    send_frames(4, 4);
    wait_frames(5);
    expect_counts(5, case_points(0, 4));

    run_modes(5, case_points(0, 4));
  endtask

  function automatic string state_name(int state);
    case (state)
      OFF: return "OFF";
      POWER_UP: return "POWER_UP";
      IDLE: return "IDLE";
      RUNNING: return "RUNNING";
      DRAIN: return "DRAIN";
      POWER_DOWN: return "POWER_DOWN";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  // Five frames back to back, each first beat accepted in the cycle after the last beat of the
  // frame before. CONTROL is written at row 4 of frames 0, 2 and 3, and the write is acknowledged
  // before the frame ends. STATUS is read without pause, and every read that lies inside one frame
  // must show that frame's state, because IDLE, RUNNING and DRAIN change only between frames.
  task automatic run_modes(input longint frames_before, input longint points_before);
    int order [5] = '{0, 1, 2, 0, 1};
    int state_in_frame [5] = '{RUNNING, DRAIN, IDLE, RUNNING, DRAIN};
    bit write_in_frame [5] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    logic [31:0] control_in_frame [5] = '{ANGLE_POWER, '0, ANGLE_POWER | ANGLE_RUN, '0, '0};
    bit written [5] = '{5{1'b0}};
    bit reported [5] = '{5{1'b0}};
    bit slow_reported = 1'b0;
    int trail [$];
    int started_before;
    longint stream_start = -1;
    longint limit;
    logic [31:0] status;
    string seen;

    reg_set(REG_CONTROL, ANGLE_POWER);
    wait_state(IDLE, 5000);
    load_case("modes");
    load_weights(1'b0);
    load_cosine();
    set_parameters();
    reg_expect(REG_FLAGS, '0, "flags after loading the modes case");
    start_run();

    // a slow rail keeps POWER_DOWN long enough for a STATUS read to see it
    rail_fall_cycles = 400;

    ready_mode = READY_HIGH;
    valid_gap_percent = 0;
    back_to_back = 1'b1;
    frame_last_cycle = -1;
    started_before = frames_started;
    foreach (order[k]) source_queue.push_back(order[k]);
    last_progress = cycle;
    limit = cycle + 5 * frame_rows * 1024 + 20000;

    forever begin
      int frame_at_start;
      int frame_at_end;
      bit one_frame;

      frame_at_start = frames_started - started_before - 1;
      reg_get(REG_STATUS, status);
      frame_at_end = frames_started - started_before - 1;
      if (frame_at_end >= 0 && stream_start < 0) stream_start = frame_first_cycle;
      if (trail.size() == 0 || trail[$] != status[2:0]) trail.push_back(status[2:0]);

      // a read inside one frame
      one_frame = frame_at_start == frame_at_end && frame_at_start >= 0 && (frame_at_start < 4 || source_active);
      if (one_frame && status[3] !== 1'b1) begin
        fail($sformatf("STATUS %08h in back-to-back frame %0d has no frame in progress", status, frame_at_start));
      end
      if (status[31:4] != 0) fail($sformatf("STATUS %08h in back-to-back frame %0d shows BIST busy", status, frame_at_start));
      if (one_frame && !reported[frame_at_start] && status[2:0] != state_in_frame[frame_at_start]) begin
        fail($sformatf("STATUS shows %s in back-to-back frame %0d, expected %s", state_name(status[2:0]),
                       frame_at_start, state_name(state_in_frame[frame_at_start])));
        reported[frame_at_start] = 1'b1;
      end
      if (one_frame && frame_at_start == 4) reported[4] = 1'b1;

      // frame 0 must be complete at the output before frame 2 starts, or DRAIN cannot end there
      if (frame_at_end >= 2 && frames_checked == frames_before && !slow_reported) begin
        fail("back-to-back frame 0 was not complete at the point output when frame 2 started");
        slow_reported = 1'b1;
      end

      if (frame_at_end >= 0 && frame_at_end < 5 && source_active && source_beat >= 4 * 1024
          && write_in_frame[frame_at_end] && !written[frame_at_end]) begin
        reg_set(REG_CONTROL, control_in_frame[frame_at_end]);
        written[frame_at_end] = 1'b1;
        if (frames_started - started_before - 1 != frame_at_end || !source_active) begin
          fail($sformatf("CONTROL write in back-to-back frame %0d was acknowledged after the frame", frame_at_end));
        end
      end

      if (frames_checked >= frames_before + 5 && status[2:0] == OFF) break;
      if (cycle > limit || cycle - last_progress > stall_limit) begin
        fail($sformatf("back-to-back frames: %0d of 5 started, %0d received, STATUS %08h",
                       frames_started - started_before, frames_checked - frames_before, status));
        finish_test();
      end
    end

    seen = "";
    foreach (trail[k]) seen = {seen, k > 0 ? " " : "", state_name(trail[k])};
    $display("modes: %0d beats of 5 frames back to back in %0d cycles, STATUS %s", 5 * frame_rows * 1024,
             frame_last_cycle - stream_start + 1, seen);
    if (seen != "RUNNING DRAIN IDLE RUNNING DRAIN POWER_DOWN OFF") fail($sformatf("STATUS went through %s", seen));

    expect_counts(frames_before + 5, points_before + case_points(0, 2) + case_points(0, 1));
    @(negedge clk_core);
    if (pwr_ang_req) fail("pwr_ang_req high in OFF");
    back_to_back = 1'b0;
    rail_fall_cycles = 60;
  endtask

  task automatic test_dense_row();
    longint first;
    longint last;
    int others [4] = '{0, 0, 0, 0};

    load_case("dense_row");
    setup_angle(1'b0);
    ready_mode = READY_HIGH;
    send_frames(0, 0);
    wait_frames(1);

    first = -1;
    last = -1;
    foreach (kept_points[i]) begin
      if (kept_points[i][58:51] == 4) begin
        if (first < 0) first = kept_cycles[i];
        last = kept_cycles[i];
      end
    end
    foreach (kept_points[i]) begin
      if (kept_cycles[i] > first && kept_cycles[i] < last) others[kept_points[i][52:51]]++;
    end
    $display("dense_row: row 4 from cycle %0d to %0d, points of partitions 1 to 3 between: %0d %0d %0d",
             first, last, others[1], others[2], others[3]);
    for (int partition = 1; partition < 4; partition++) begin
      if (others[partition] == 0) fail($sformatf("no point of partition %0d while row 4 was processed", partition));
    end
    expect_counts(1, case_points(0, 0));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;

    load_case("frames");
    setup_angle(1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    valid_gap_percent = 5;
    rail_fall_cycles = 600;
    send_frames(0, 2);

    wait_beat(0, 7 * 1024 + 500);
    reg_ack_forbidden = 1'b1;
    core_reset(8);
    reg_ack_forbidden = 1'b0;
    value = $urandom & 32'hffff;
    reg_set(REG_EGO_VX, value);
    reg_expect(REG_EGO_VX, value, "access right after core reset");

    @(negedge clk_core);
    if (!pwr_ang_ack) fail("the regulator dropped pwr_ang_ack before power-up was asked");
    states_seen = '0;
    setup_angle(1'b0);
    if (!states_seen[POWER_UP]) fail("STATUS never showed POWER_UP while the stale pwr_ang_ack fell");
    send_frames(0, 2);
    wait_frames(3);
    expect_counts(3, case_points(0, 2));

    // reads in flight at each clk_reg cycle of the crossing
    for (int offset = 0; offset < 12; offset++) begin
      fork
        reg_expect(REG_ID, ID_VALUE, $sformatf("read with core reset %0d cycles in", offset));
        begin
          wait (reg_req);
          repeat (offset) @(negedge clk_reg);
          core_reset(8);
        end
      join
    end

    // a request that arrives in reset waits for its end
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (40) @(negedge clk_core);
    reg_ack_forbidden = 1'b1;
    fork
      reg_set(REG_CFAR_ALPHA, 32'h0000_1234);
      begin
        repeat (260) @(negedge clk_core);
        reg_ack_forbidden = 1'b0;
        rst_core_n = 1'b1;
      end
    join
    reg_expect(REG_CFAR_ALPHA, 32'h0000_1234, "write held over a core reset");
  endtask

  task automatic test_reg_reset();
    load_case("frames");
    setup_angle(1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    valid_gap_percent = 20;
    send_frames(0, 2);
    wait_beat(0, 3 * 1024);

    for (int offset = 0; offset < 12; offset++) begin
      fork
        case (offset % 3)
          0: reg_set(REG_VSTEP, vstep);
          1: reg_set(REG_CFAR_ALPHA, cfar_alpha);
          default: begin
            logic [31:0] unused;
            reg_get(REG_ID, unused);
          end
        endcase
        begin
          wait (reg_req);
          repeat (offset) @(negedge clk_reg);
          reg_reset(4);
        end
      join
      if (offset % 2) begin
        reg_expect(REG_FRAME_ROWS, frame_rows, "access right after register port reset");
      end else begin
        reg_expect(REG_CFAR_ALPHA, cfar_alpha, "access right after register port reset");
      end
      repeat (1500) @(negedge clk_core);
    end

    wait_frames(3);
    expect_counts(3, case_points(0, 2));
    reg_expect(REG_VSTEP, vstep, "VSTEP after register port resets");
  endtask

  task automatic test_resets_random();
    logic [7:0] addresses [] = '{REG_CONTROL, REG_STATUS, REG_FLAGS, REG_FRAME_ROWS, REG_CFAR_ALPHA, REG_VSTEP,
                                 REG_EGO_VX, REG_BIST_CONTROL, REG_TABLE_ADDR, REG_TABLE_DATA, REG_TABLE_DATA,
                                 REG_BIST_TOP, REG_FRAME_COUNT, REG_POINT_COUNT};
    bit stop;
    int length;

    load_case("frames");
    rail_rise_cycles = $urandom_range(20, 80);
    rail_fall_cycles = $urandom_range(20, 300);
    if ($urandom_range(1)) begin
      power_up();
      if ($urandom_range(1)) begin
        load_weights(1'b0);
        reg_set(REG_CONTROL, ANGLE_POWER | ANGLE_RUN);
      end
    end
    reg_set(REG_FRAME_ROWS, $urandom_range(9, 12));
    reg_set(REG_CFAR_ALPHA, $urandom_range(16, 64));

    check_points = 1'b0;
    source_random = 1'b1;
    valid_gap_percent = $urandom_range(0, 30);
    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(30, 100);
    length = $urandom_range(2000, 20000);
    $display("resets_random: %0d cycles of random traffic, %0d%% gaps, %0d%% ready", length, valid_gap_percent, ready_percent);

    stop = 1'b0;
    fork
      // frames must end and cells must pass the threshold, or the random state holds no points
      while (!stop) begin
        logic [7:0] address;
        logic [31:0] data;
        logic [31:0] unused;
        address = addresses[$urandom_range(addresses.size() - 1)];
        data = $urandom;
        if (address == REG_FRAME_ROWS) data = $urandom_range(9, 12);
        if (address == REG_CFAR_ALPHA) data = $urandom_range(16, 64);
        reg_access($urandom_range(1), address, data, unused);
        if (reg_aborted) stop = 1'b1;
      end
      begin
        repeat (length) @(negedge clk_core);
        wait (reg_req);
        repeat ($urandom_range(7)) @(negedge clk_reg);
        @(negedge clk_core);
        stop = 1'b1;
        source_enabled = 1'b0;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        fork
          begin
            repeat (8) @(negedge clk_core);
            rst_core_n = 1'b1;
          end
          begin
            repeat (4) @(negedge clk_reg);
            rst_reg_n = 1'b1;
          end
        join
        $display("resets_random: %0d beats and %0d points before the resets", beats_accepted, points_taken);
        forget_traffic();
        source_enabled = 1'b1;
      end
    join

    check_points = 1'b1;
    valid_gap_percent = 5;
    ready_percent = 80;
    reg_expect(REG_FLAGS, '0, "FLAGS after both resets");
    reg_expect(REG_CONTROL, '0, "CONTROL after both resets");
    reg_expect(REG_BIST_TOP, '0, "BIST_TOP after both resets");
    expect_counts(0, 0);
    wait_state(OFF, 2000);
    setup_angle(1'b0);
    send_frames(0, 0);
    wait_frames(1);
    expect_counts(1, case_points(0, 0));
  endtask

  task automatic test_regport();
    logic [7:0] unmapped [] = '{8'h0B, 8'h0C, 8'h0F, 8'h12, 8'h13, 8'h1F, 8'h25, 8'h2F, 8'h32, 8'h40, 8'h7F,
                                8'h80, 8'hA5, 8'hF0, 8'hFF};
    logic [7:0] read_only [] = '{REG_ID, REG_STATUS, REG_BIST_TOP, 8'h21, 8'h22, 8'h23, 8'h24,
                                 REG_FRAME_COUNT, REG_POINT_COUNT};
    logic [7:0] read_write [] = '{REG_CONTROL, REG_FRAME_ROWS, REG_CFAR_ALPHA, REG_VSTEP, REG_EGO_VX, REG_EGO_VY,
                                  REG_EGO_VZ, REG_TABLE_ADDR};
    logic [31:0] masks [] = '{32'h3, 32'h1ff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'h7_01ff};
    logic [31:0] reset_values [] = '{32'h0, 32'd64, 32'h80, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] value;
    logic [31:0] expected;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, '0, "STATUS reset");
    reg_expect(REG_FLAGS, '0, "FLAGS reset");
    reg_expect(REG_BIST_CONTROL, '0, "BIST_CONTROL reset");
    reg_expect(REG_TABLE_DATA, '0, "TABLE_DATA reset");
    foreach (read_write[i]) reg_expect(read_write[i], reset_values[i], "reset value");
    foreach (read_only[i]) if (read_only[i] != REG_ID) reg_expect(read_only[i], '0, "reset value");
    foreach (unmapped[i]) reg_expect(unmapped[i], '0, "unmapped address");

    // reserved bits and read-only registers
    foreach (read_write[i]) begin
      if (read_write[i] == REG_CONTROL) continue;
      reg_set(read_write[i], '1);
      reg_expect(read_write[i], read_write[i] == REG_FRAME_ROWS ? 32'd256 : masks[i], "all ones");
    end
    foreach (read_only[i]) begin
      reg_get(read_only[i], value);
      reg_set(read_only[i], ~value);
      reg_expect(read_only[i], value, "write to a read-only register");
    end
    foreach (unmapped[i]) begin
      reg_set(unmapped[i], $urandom);
      reg_expect(unmapped[i], '0, "write to an unmapped address");
    end

    // frame rows limits
    for (int i = 0; i < 8; i++) begin
      value = (i < 2) ? i * 8 : (i < 4) ? 255 + i : $urandom_range(511);
      reg_set(REG_FRAME_ROWS, value);
      expected = value < 9 ? 9 : value > 256 ? 256 : value;
      reg_expect(REG_FRAME_ROWS, expected, "FRAME_ROWS limit");
    end

    // tables while OFF
    reg_set(REG_TABLE_ADDR, 32'h0000_01fe);
    reg_set(REG_TABLE_DATA, $urandom);
    reg_expect(REG_TABLE_ADDR, 32'h0000_01ff, "TABLE_ADDR advance");
    reg_set(REG_FLAGS, '0);
    reg_expect(REG_FLAGS, TABLE_DROP, "cosine write above 255");
    reg_set(REG_TABLE_DATA, $urandom);
    reg_expect(REG_TABLE_ADDR, 32'h0000_0000, "TABLE_ADDR wrap");
    clear_flags(TABLE_DROP, "cosine write above 255");
    reg_set(REG_TABLE_DATA, $urandom);
    reg_expect(REG_FLAGS, '0, "cosine write while OFF");
    for (int target = 1; target < 8; target++) begin
      reg_set(REG_TABLE_ADDR, {13'd0, 3'(target), 16'h0005});
      reg_set(REG_TABLE_DATA, $urandom);
      reg_expect(REG_TABLE_ADDR, {13'd0, 3'(target), 16'h0006}, "TABLE_ADDR advance");
      clear_flags(TABLE_DROP, $sformatf("write to target %0d while OFF", target));
    end

    // every phase of clk_reg against clk_core
    for (int step = 0; step < 40; step++) begin
      int pick;
      reg_stretch = 0.125;
      repeat (2) @(negedge clk_reg);
      pick = $urandom_range(read_write.size() - 1);
      value = $urandom;
      if (read_write[pick] == REG_FRAME_ROWS) value = $urandom_range(511);
      reg_set(read_write[pick], value);
      expected = value & masks[pick];
      if (read_write[pick] == REG_FRAME_ROWS) expected = expected < 9 ? 9 : expected > 256 ? 256 : expected;
      reg_expect(read_write[pick], expected, $sformatf("phase step %0d", step));
    end

    // back to back
    for (int i = 0; i < 24; i++) begin
      int pick;
      pick = 2 + i % 5;
      value = $urandom;
      reg_set(read_write[pick], value);
      reg_expect(read_write[pick], value & masks[pick], "back-to-back access");
      reg_expect(REG_ID, ID_VALUE, "back-to-back ID");
    end

    reg_set(REG_CONTROL, '0);
    wait_state(OFF, 5000);
    reg_expect(REG_FLAGS, '0, "FLAGS at the end");
    $display("regport: longest access %0.1f ns from reg_req to reg_ack", reg_longest);
  endtask

  task automatic test_tables();
    load_case("tables");
    power_up();
    load_weights(1'b1);
    load_cosine();
    set_parameters();
    reg_expect(REG_FLAGS, '0, "flags after loading");

    // dropped in IDLE
    reg_set(REG_TABLE_ADDR, 32'h0005_0000);
    reg_set(REG_TABLE_DATA, 32'hdead_beef);
    clear_flags(TABLE_DROP, "write to target 5");
    reg_set(REG_TABLE_ADDR, 32'h0006_0010);
    reg_set(REG_TABLE_DATA, 32'hdead_beef);
    clear_flags(TABLE_DROP, "write to target 6");
    reg_set(REG_TABLE_ADDR, 32'h0000_0100);
    reg_set(REG_TABLE_DATA, 32'h1234_5678);
    clear_flags(TABLE_DROP, "cosine write at 256");
    reg_set(REG_TABLE_ADDR, 32'h0007_0101);
    for (int i = 0; i < 4; i++) reg_set(REG_TABLE_DATA, $urandom);
    reg_expect(REG_FLAGS, '0, "reserved cfg writes");

    // dropped while RUNNING
    start_run();
    reg_set(REG_TABLE_ADDR, 32'h0001_0005);
    reg_set(REG_TABLE_DATA, ~weights[5]);
    reg_expect(REG_TABLE_ADDR, 32'h0001_0006, "TABLE_ADDR after a dropped write");
    clear_flags(TABLE_DROP, "weight write while RUNNING");
    reg_set(REG_TABLE_ADDR, 32'h0000_000a);
    reg_set(REG_TABLE_DATA, ~cosine[10]);
    clear_flags(TABLE_DROP, "cosine write while RUNNING");
    reg_set(REG_TABLE_ADDR, 32'h0007_0100);
    reg_set(REG_TABLE_DATA, elev_shift ^ 32'h3);
    clear_flags(TABLE_DROP, "shift write while RUNNING");

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    valid_gap_percent = 10;
    send_frames(0, 0);
    wait_frames(1);
    expect_counts(1, case_points(0, 0));
  endtask

  // March C- makes ten accesses to each of 256 words at one access a cycle on a single-port macro,
  // so no controller is done sooner than this after its start
  localparam longint MARCH_CYCLES = 10 * 256;

  task automatic run_bist(input logic [31:0] angle_expected);
    logic [31:0] value;
    int busy_seen;
    longint start;
    longint limit;

    start = cycle;
    reg_set(REG_BIST_CONTROL, 32'h1);
    busy_seen = 0;
    limit = cycle + 20000;
    // busy read after the sample means that BIST was running when cube_tready was sampled
    forever begin
      logic ready;
      @(negedge clk_core);
      ready = cube_tready;
      reg_get(REG_STATUS, value);
      if (!(value & BIST_BUSY)) break;
      busy_seen++;
      if (ready) fail("cube_tready high while BIST runs");
      if (busy_seen == 1) begin
        reg_expect(REG_BIST_TOP, '0, "BIST_TOP while BIST runs");
        for (int partition = 0; partition < 4; partition++) begin
          reg_expect(REG_BIST_ANGLE0 + partition, '0, $sformatf("BIST_ANGLE%0d while BIST runs", partition));
        end
      end else begin
        // one done bit a poll, in turn
        logic [7:0] address;
        address = REG_BIST_TOP + 8'((busy_seen - 2) % 5);
        reg_get(address, value);
        if (value[0] && cycle - start < MARCH_CYCLES) begin
          fail($sformatf("register 0x%02h shows done %0d cycles after the BIST start, sooner than March C- allows",
                         address, cycle - start));
        end
      end
      if (cycle > limit) begin
        fail("BIST did not finish");
        break;
      end
    end
    if (busy_seen == 0) fail("STATUS never showed BIST busy");
    if (cycle - start < MARCH_CYCLES) begin
      fail($sformatf("BIST busy cleared %0d cycles after the start, sooner than March C- allows", cycle - start));
    end
    $display("bist: busy cleared %0d cycles after the start was written, %0d busy reads", cycle - start, busy_seen);
    reg_expect(REG_BIST_TOP, 32'h1, "BIST_TOP");
    for (int partition = 0; partition < 4; partition++) begin
      reg_expect(REG_BIST_ANGLE0 + partition, angle_expected, $sformatf("BIST_ANGLE%0d", partition));
    end
    reg_expect(REG_FLAGS, '0, "FLAGS after BIST");
  endtask

  task automatic test_bist();
    load_case("frames");
    run_bist(32'h0);
    power_up();
    run_bist(32'h1);

    load_weights(1'b0);
    load_cosine();
    set_parameters();
    start_run();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    send_frames(0, 0);
    wait_beat(0, 3 * 1024 + 7);
    reg_set(REG_BIST_CONTROL, 32'h1);
    clear_flags(BIST_REFUSED, "BIST start during a frame");
    reg_expect(REG_BIST_TOP, 32'h1, "BIST_TOP after a refused start");
    wait_frames(1);
    expect_counts(1, case_points(0, 0));
  endtask

  initial begin
    realtime limit;

    $assertoff;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed * 2654435761 + text_hash(test_name)));
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    reg_phase = ((text_hash(test_name) + seed * 7919) % 5000) / 1000.0;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg phase %0.3f ns", test_name, seed, core_period, reg_phase);

    case (test_name)
      "regport": limit = 60_000;
      "dense_row": limit = 150_000;
      "workload": limit = 400_000;
      "power", "core_reset", "tables": limit = 300_000;
      default: limit = 200_000;
    endcase

    fork
      run_core_clock();
      run_reg_clock();
      watchdog(limit);
    join_none

    power_on_reset();
    case (test_name)
      "workload", "frames", "backpressure", "power", "dense_row", "core_reset", "reg_reset", "resets_random",
      "regport", "tables", "bist": test_started = 1'b1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_started) wait (test_finished);

    repeat (200) @(negedge clk_core);
    if (check_points && (expected_frames.size() > 0 || received.size() > 0)) begin
      fail($sformatf("%0d frames and %0d points left over", expected_frames.size(), received.size()));
    end
    finish_test();
  end

  // one process a test keeps each generated coroutine small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "frames") begin
      test_frames();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "power") begin
      test_power();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dense_row") begin
      test_dense_row();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets_random") begin
      test_resets_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "regport") begin
      test_regport();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tables") begin
      test_tables();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1'b1;
    end
  end

endmodule
