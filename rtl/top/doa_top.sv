module doa_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic [127:0] cube_tdata,
  input  logic         cube_tvalid,
  output logic         cube_tready,
  input  logic         cube_tlast,
  input  logic         cube_tuser,

  output logic [63:0]  point_tdata,
  output logic         point_tvalid,
  input  logic         point_tready,
  output logic         point_tlast,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         pwr_ang_req,
  input  logic         pwr_ang_ack,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         test_mode
);

  localparam logic [2:0] IDLE = 3'd2;
  localparam logic [2:0] RUNNING = 3'd3;

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // register port
  logic        core_request;
  logic        core_write;
  logic [7:0]  core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [31:0] core_read_data;

  reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  // register file
  logic            angle_power;
  logic            angle_run;
  logic [8:0]      frame_rows;
  logic [15:0]     cfar_alpha;
  logic [15:0]     vstep;
  logic [15:0]     ego_vx;
  logic [15:0]     ego_vy;
  logic [15:0]     ego_vz;
  logic            cosine_write;
  logic [7:0]      cosine_address;
  logic [31:0]     cosine_data;
  logic [3:0]      cfg_we;
  logic [8:0]      cfg_addr;
  logic [31:0]     cfg_wdata;
  logic            top_bist_start;
  logic            angle_bist_start;
  logic            bist_hold;
  logic            top_bist_busy;
  logic            top_bist_done;
  logic [1:0]      ring_bist_fail;
  logic [1:0]      point_bist_fail;
  logic [3:0]      angle_bist_done;
  logic [3:0][9:0] angle_bist_fail;

  logic [2:0]      state;
  logic            running;
  logic            isolate;
  logic            partition_clock_enable;
  logic            partition_reset_n;

  logic            in_frame;
  logic            frame_start;
  logic            angle_frame_start;
  logic            format_error;
  logic            point_transfer;
  logic            frame_transfer;

  doa_regs u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .request           (core_request),
    .write             (core_write),
    .address           (core_address),
    .write_data        (core_write_data),
    .done              (core_done),
    .read_data         (core_read_data),
    .state             (state),
    .in_frame          (in_frame),
    .frame_start       (frame_start),
    .frame_transfer    (frame_transfer),
    .point_transfer    (point_transfer),
    .format_error      (format_error),
    .angle_power       (angle_power),
    .angle_run         (angle_run),
    .frame_rows        (frame_rows),
    .cfar_alpha        (cfar_alpha),
    .vstep             (vstep),
    .ego_vx            (ego_vx),
    .ego_vy            (ego_vy),
    .ego_vz            (ego_vz),
    .cosine_write      (cosine_write),
    .cosine_address    (cosine_address),
    .cosine_data       (cosine_data),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .top_bist_busy     (top_bist_busy),
    .top_bist_done     (top_bist_done),
    .top_bist_fail     ({point_bist_fail, ring_bist_fail}),
    .angle_bist_done   (angle_bist_done),
    .angle_bist_fail   (angle_bist_fail),
    .partition_reset_n (partition_reset_n),
    .top_bist_start    (top_bist_start),
    .angle_bist_start  (angle_bist_start),
    .bist_hold         (bist_hold)
  );

  // power sequencer
  logic pwr_ang_ack_q;
  logic between_frames;
  logic drained;
  logic angle_quiet;
  logic slots_full;
  logic angle_idle;
  logic angle_input;

  // no reset, because the sequencer follows the acknowledge during core reset
  always_ff @(posedge clk_core) begin
    pwr_ang_ack_q <= pwr_ang_ack;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= angle_quiet && slots_full && angle_idle && !angle_input;
    end
  end

  // The mode of a frame whose first beat is accepted: the sequencer changes state
  // at that edge (between_frames), from IDLE to RUNNING with ANGLE_POWER and
  // ANGLE_RUN set, from RUNNING to DRAIN with either cleared, so the frame is an
  // angle frame exactly when the state being entered is RUNNING.
  logic next_frame_angle;

  assign next_frame_angle = (running || state == IDLE) && angle_power && angle_run;

  power_sequencer u_sequencer (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .angle_power            (angle_power),
    .angle_run              (angle_run),
    .between_frames         (between_frames),
    .drained                (drained),
    .pwr_ang_ack            (pwr_ang_ack_q),
    .test_mode              (test_mode),
    .state                  (state),
    .running                (running),
    .isolate                (isolate),
    .partition_clock_enable (partition_clock_enable),
    .partition_reset_n      (partition_reset_n),
    .pwr_ang_req            (pwr_ang_req)
  );

  // cube input
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_row_first;
  logic         beat_row_last;
  logic [3:0]   beat_entry;
  logic [7:0]   beat_row;
  logic [8:0]   beat_frame_rows;
  logic         beat_angle;
  logic [15:0]  entry_retired;
  logic [15:0]  entry_busy;
  logic         dispatch_valid;
  logic [3:0]   dispatch_entry;
  logic [6:0]   dispatch_count;
  logic [3:0]   slot_free;
  logic [3:0]   angle_rst_n;

  cube_input u_input (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cube_tdata      (cube_tdata),
    .cube_tvalid     (cube_tvalid),
    .cube_tready     (cube_tready),
    .cube_tlast      (cube_tlast),
    .cube_tuser      (cube_tuser),
    .frame_rows      (frame_rows),
    .next_frame_angle (next_frame_angle),
    .angle_possible  (state == IDLE || state == RUNNING),
    .hold            (bist_hold),
    .entry_retired   (entry_retired),
    .entry_busy      (entry_busy),
    .dispatch_valid  (dispatch_valid),
    .dispatch_entry  (dispatch_entry),
    .slot_free       (slot_free),
    .slot_clear      (~angle_rst_n),
    .slots_full      (slots_full),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_row_first  (beat_row_first),
    .beat_row_last   (beat_row_last),
    .beat_entry      (beat_entry),
    .beat_row        (beat_row),
    .beat_frame_rows (beat_frame_rows),
    .beat_angle      (beat_angle),
    .format_error    (format_error),
    .in_frame        (in_frame),
    .angle_input     (angle_input),
    .between_frames  (between_frames)
  );

  assign frame_start = beat_valid && beat_row_first && beat_row == 8'd0;
  assign angle_frame_start = frame_start && beat_angle;

  // top memory bist
  logic       bist_select;
  logic       bist_enable;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       bist_pattern;
  logic       bist_check;
  logic       bist_expect;

  mbist_controller u_mbist (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (top_bist_start),
    .busy         (top_bist_busy),
    .done         (top_bist_done),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .check        (bist_check),
    .expected     (bist_expect)
  );

  // detection
  logic        mask_valid;
  logic        mask_ready;
  logic [3:0]  mask_entry;
  logic [7:0]  mask_row;
  logic [63:0] mask_bits;
  logic [6:0]  mask_count;
  logic        mask_angle;
  logic        mask_frame_last;
  logic        level_valid;
  logic        level_ready;
  logic [3:0]  level_entry;
  logic [5:0]  level_bin;
  logic        level_rvalid;
  logic [21:0] level_value;

  detect u_detect (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_row_first  (beat_row_first),
    .beat_row_last   (beat_row_last),
    .beat_entry      (beat_entry),
    .beat_row        (beat_row),
    .beat_frame_rows (beat_frame_rows),
    .beat_angle      (beat_angle),
    .cfar_alpha      (cfar_alpha),
    .mask_valid      (mask_valid),
    .mask_ready      (mask_ready),
    .mask_entry      (mask_entry),
    .mask_row        (mask_row),
    .mask_bits       (mask_bits),
    .mask_count      (mask_count),
    .mask_angle      (mask_angle),
    .mask_frame_last (mask_frame_last),
    .entry_retired   (entry_retired),
    .level_valid     (level_valid),
    .level_ready     (level_ready),
    .level_entry     (level_entry),
    .level_bin       (level_bin),
    .level_rvalid    (level_rvalid),
    .level_value     (level_value),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_start      (top_bist_start),
    .bist_fail       (ring_bist_fail)
  );

  // dispatch
  logic [3:0]  det_valid;
  logic [7:0]  det_row;
  logic [63:0] det_mask;
  logic [3:0]  det_credit;
  logic        hit_valid;
  logic        hit_ready;
  logic [7:0]  hit_row;
  logic [5:0]  hit_doppler;
  logic        frame_open;
  logic [3:0]  frame_base_entry;
  logic        frame_angle;
  logic        frame_dispatched;
  logic        frame_done;

  dispatch u_dispatch (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .mask_valid        (mask_valid),
    .mask_ready        (mask_ready),
    .mask_entry        (mask_entry),
    .mask_row          (mask_row),
    .mask_bits         (mask_bits),
    .mask_count        (mask_count),
    .mask_angle        (mask_angle),
    .mask_frame_last   (mask_frame_last),
    .det_valid         (det_valid),
    .det_row           (det_row),
    .det_mask          (det_mask),
    .det_credit        (det_credit),
    .credit_clear      (~angle_rst_n),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_row           (hit_row),
    .hit_doppler       (hit_doppler),
    .dispatch_valid    (dispatch_valid),
    .dispatch_entry    (dispatch_entry),
    .dispatch_count    (dispatch_count),
    .frame_open        (frame_open),
    .frame_base_entry  (frame_base_entry),
    .frame_angle       (frame_angle),
    .frame_dispatched  (frame_dispatched),
    .frame_done        (frame_done),
    .angle_frame_start (angle_frame_start),
    .angle_quiet       (angle_quiet)
  );

  // points
  logic [3:0]       pk_valid;
  logic [3:0][7:0]  pk_row;
  logic [3:0][5:0]  pk_doppler;
  logic [3:0][4:0]  pk_azimuth;
  logic [3:0][2:0]  pk_elevation;
  logic [3:0][31:0] pk_power;
  logic [3:0]       pk_last;
  logic [3:0]       pk_credit;

  point_unit u_point_unit (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .pk_valid         (pk_valid),
    .pk_row           (pk_row),
    .pk_doppler       (pk_doppler),
    .pk_azimuth       (pk_azimuth),
    .pk_elevation     (pk_elevation),
    .pk_power         (pk_power),
    .pk_last          (pk_last),
    .pk_credit        (pk_credit),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_row          (hit_row),
    .hit_doppler      (hit_doppler),
    .dispatch_valid   (dispatch_valid),
    .dispatch_entry   (dispatch_entry),
    .dispatch_count   (dispatch_count),
    .frame_open       (frame_open),
    .frame_base_entry (frame_base_entry),
    .frame_angle      (frame_angle),
    .frame_dispatched (frame_dispatched),
    .frame_done       (frame_done),
    .entry_busy       (entry_busy),
    .angle_idle       (angle_idle),
    .level_valid      (level_valid),
    .level_ready      (level_ready),
    .level_entry      (level_entry),
    .level_bin        (level_bin),
    .level_rvalid     (level_rvalid),
    .level_value      (level_value),
    .vstep            (vstep),
    .ego_vx           (ego_vx),
    .ego_vy           (ego_vy),
    .ego_vz           (ego_vz),
    .cosine_write     (cosine_write),
    .cosine_address   (cosine_address),
    .cosine_data      (cosine_data),
    .point_tdata      (point_tdata),
    .point_tvalid     (point_tvalid),
    .point_tlast      (point_tlast),
    .point_tready     (point_tready),
    .point_transfer   (point_transfer),
    .frame_transfer   (frame_transfer),
    .bist_select      (bist_select),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_start       (top_bist_start),
    .bist_fail        (point_bist_fail)
  );

  // partitions
  logic [3:0]        angle_clk;
  logic [3:0]        cw_valid;
  logic [3:0]        cw_first;
  logic [3:0][127:0] cw_data;
  logic [3:0]        angle_det_credit;
  logic [3:0]        angle_pk_valid;
  logic [3:0][7:0]   angle_pk_row;
  logic [3:0][5:0]   angle_pk_doppler;
  logic [3:0][4:0]   angle_pk_azimuth;
  logic [3:0][2:0]   angle_pk_elevation;
  logic [3:0][31:0]  angle_pk_power;
  logic [3:0]        angle_pk_last;
  logic [3:0]        angle_slot_free;
  logic [3:0]        angle_done;
  logic [3:0][9:0]   angle_fail;
  logic [3:0][3:0]   angle_scan_out;

  for (genvar p = 0; p < 4; p++) begin : link
    angle_link #(.INDEX(p)) u_link (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .beat_valid        (beat_valid),
      .beat_data         (beat_data),
      .beat_row_first    (beat_row_first),
      .beat_partition    (beat_row[1:0]),
      .beat_angle        (beat_angle),
      .cw_valid          (cw_valid[p]),
      .cw_first          (cw_first[p]),
      .cw_data           (cw_data[p]),
      .partition_reset_n (partition_reset_n),
      .angle_rst_n       (angle_rst_n[p]),
      .isolate           (isolate),
      .test_mode         (test_mode),
      .det_credit        (angle_det_credit[p]),
      .pk_valid          (angle_pk_valid[p]),
      .pk_row            (angle_pk_row[p]),
      .pk_doppler        (angle_pk_doppler[p]),
      .pk_azimuth        (angle_pk_azimuth[p]),
      .pk_elevation      (angle_pk_elevation[p]),
      .pk_power          (angle_pk_power[p]),
      .pk_last           (angle_pk_last[p]),
      .slot_free         (angle_slot_free[p]),
      .bist_done         (angle_done[p]),
      .bist_fail         (angle_fail[p]),
      .scan_out          (angle_scan_out[p]),
      .det_credit_q      (det_credit[p]),
      .pk_valid_q        (pk_valid[p]),
      .pk_row_q          (pk_row[p]),
      .pk_doppler_q      (pk_doppler[p]),
      .pk_azimuth_q      (pk_azimuth[p]),
      .pk_elevation_q    (pk_elevation[p]),
      .pk_power_q        (pk_power[p]),
      .pk_last_q         (pk_last[p]),
      .slot_free_q       (slot_free[p]),
      .bist_done_q       (angle_bist_done[p]),
      .bist_fail_q       (angle_bist_fail[p]),
      .scan_out_clamped  (scan_out[4*p +: 4])
    );
  end

  clock_gate u_clock_gate0 (
    .clk         (clk_core),
    .enable      (partition_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (angle_clk[0])
  );

  clock_gate u_clock_gate1 (
    .clk         (clk_core),
    .enable      (partition_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (angle_clk[1])
  );

  clock_gate u_clock_gate2 (
    .clk         (clk_core),
    .enable      (partition_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (angle_clk[2])
  );

  clock_gate u_clock_gate3 (
    .clk         (clk_core),
    .enable      (partition_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (angle_clk[3])
  );

  doa_angle u_angle0 (
    .clk_core     (angle_clk[0]),
    .rst_n        (angle_rst_n[0]),
    .cw_valid     (cw_valid[0]),
    .cw_first     (cw_first[0]),
    .cw_data      (cw_data[0]),
    .det_valid    (det_valid[0]),
    .det_row      (det_row),
    .det_mask     (det_mask),
    .det_credit   (angle_det_credit[0]),
    .pk_valid     (angle_pk_valid[0]),
    .pk_row       (angle_pk_row[0]),
    .pk_doppler   (angle_pk_doppler[0]),
    .pk_azimuth   (angle_pk_azimuth[0]),
    .pk_elevation (angle_pk_elevation[0]),
    .pk_power     (angle_pk_power[0]),
    .pk_last      (angle_pk_last[0]),
    .pk_credit    (pk_credit[0]),
    .slot_free    (angle_slot_free[0]),
    .cfg_we       (cfg_we[0]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .bist_start   (angle_bist_start),
    .bist_done    (angle_done[0]),
    .bist_fail    (angle_fail[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (angle_scan_out[0]),
    .test_mode    (test_mode)
  );

  doa_angle u_angle1 (
    .clk_core     (angle_clk[1]),
    .rst_n        (angle_rst_n[1]),
    .cw_valid     (cw_valid[1]),
    .cw_first     (cw_first[1]),
    .cw_data      (cw_data[1]),
    .det_valid    (det_valid[1]),
    .det_row      (det_row),
    .det_mask     (det_mask),
    .det_credit   (angle_det_credit[1]),
    .pk_valid     (angle_pk_valid[1]),
    .pk_row       (angle_pk_row[1]),
    .pk_doppler   (angle_pk_doppler[1]),
    .pk_azimuth   (angle_pk_azimuth[1]),
    .pk_elevation (angle_pk_elevation[1]),
    .pk_power     (angle_pk_power[1]),
    .pk_last      (angle_pk_last[1]),
    .pk_credit    (pk_credit[1]),
    .slot_free    (angle_slot_free[1]),
    .cfg_we       (cfg_we[1]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .bist_start   (angle_bist_start),
    .bist_done    (angle_done[1]),
    .bist_fail    (angle_fail[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (angle_scan_out[1]),
    .test_mode    (test_mode)
  );

  doa_angle u_angle2 (
    .clk_core     (angle_clk[2]),
    .rst_n        (angle_rst_n[2]),
    .cw_valid     (cw_valid[2]),
    .cw_first     (cw_first[2]),
    .cw_data      (cw_data[2]),
    .det_valid    (det_valid[2]),
    .det_row      (det_row),
    .det_mask     (det_mask),
    .det_credit   (angle_det_credit[2]),
    .pk_valid     (angle_pk_valid[2]),
    .pk_row       (angle_pk_row[2]),
    .pk_doppler   (angle_pk_doppler[2]),
    .pk_azimuth   (angle_pk_azimuth[2]),
    .pk_elevation (angle_pk_elevation[2]),
    .pk_power     (angle_pk_power[2]),
    .pk_last      (angle_pk_last[2]),
    .pk_credit    (pk_credit[2]),
    .slot_free    (angle_slot_free[2]),
    .cfg_we       (cfg_we[2]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .bist_start   (angle_bist_start),
    .bist_done    (angle_done[2]),
    .bist_fail    (angle_fail[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (angle_scan_out[2]),
    .test_mode    (test_mode)
  );

  doa_angle u_angle3 (
    .clk_core     (angle_clk[3]),
    .rst_n        (angle_rst_n[3]),
    .cw_valid     (cw_valid[3]),
    .cw_first     (cw_first[3]),
    .cw_data      (cw_data[3]),
    .det_valid    (det_valid[3]),
    .det_row      (det_row),
    .det_mask     (det_mask),
    .det_credit   (angle_det_credit[3]),
    .pk_valid     (angle_pk_valid[3]),
    .pk_row       (angle_pk_row[3]),
    .pk_doppler   (angle_pk_doppler[3]),
    .pk_azimuth   (angle_pk_azimuth[3]),
    .pk_elevation (angle_pk_elevation[3]),
    .pk_power     (angle_pk_power[3]),
    .pk_last      (angle_pk_last[3]),
    .pk_credit    (pk_credit[3]),
    .slot_free    (angle_slot_free[3]),
    .cfg_we       (cfg_we[3]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .bist_start   (angle_bist_start),
    .bist_done    (angle_done[3]),
    .bist_fail    (angle_fail[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (angle_scan_out[3]),
    .test_mode    (test_mode)
  );

  // top chains 16 to 19 are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

endmodule
