module cube_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] cube_tdata,
  input  logic         cube_tvalid,
  output logic         cube_tready,
  input  logic         cube_tlast,
  input  logic         cube_tuser,

  input  logic [8:0]   frame_rows,
  input  logic         next_frame_angle,
  input  logic         angle_possible,
  input  logic         hold,

  input  logic [15:0]  entry_retired,
  input  logic [15:0]  entry_busy,
  input  logic         dispatch_valid,
  input  logic [3:0]   dispatch_entry,

  input  logic [3:0]   slot_free,
  input  logic [3:0]   slot_clear,
  output logic         slots_full,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_row_first,
  output logic         beat_row_last,
  output logic [3:0]   beat_entry,
  output logic [7:0]   beat_row,
  output logic [8:0]   beat_frame_rows,
  output logic         beat_angle,

  output logic         format_error,
  output logic         in_frame,
  output logic         angle_input,
  output logic         between_frames
);

  logic [9:0]  beat_count;
  logic [7:0]  row_count;
  logic [3:0]  entry_count;
  logic [8:0]  rows_latched;
  logic        angle_latched;

  logic        accept;
  logic        row_start;
  logic        row_end;
  logic        frame_start;
  logic        last_row;

  assign accept = cube_tvalid & cube_tready;
  assign row_start = beat_count == 10'd0;
  assign row_end = &beat_count;
  assign frame_start = row_start && row_count == 8'd0;
  assign last_row = {1'b0, row_count} == rows_latched - 9'd1;

  // No frame is in progress while the next beat is a frame's first, also in the
  // cycle in which that beat is accepted: with frames back to back it is the only
  // such cycle, so the sequencer changes state at that edge, and the frame takes
  // next_frame_angle, the mode of the state being entered.
  assign in_frame = !frame_start;
  assign angle_input = !frame_start && angle_latched;
  assign between_frames = frame_start;

  // beat, row and frame counting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      row_count <= '0;
      entry_count <= '0;
      rows_latched <= 9'd64;
      angle_latched <= 1'b0;
    end else if (accept) begin
      beat_count <= beat_count + 10'd1;
      if (row_end) begin
        entry_count <= entry_count + 4'd1;
        row_count <= last_row ? 8'd0 : row_count + 8'd1;
      end
      if (frame_start) begin
        rows_latched <= frame_rows;
        angle_latched <= next_frame_angle;
      end
    end
  end

  // input register (e0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      format_error <= 1'b0;
    end else begin
      beat_valid <= accept;
      format_error <= accept && (cube_tlast != row_end || cube_tuser != frame_start);
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cube_tdata;
    beat_row_first <= row_start;
    beat_row_last <= row_end;
    beat_entry <= entry_count;
    beat_row <= row_count;
    beat_frame_rows <= frame_start ? frame_rows : rows_latched;
    beat_angle <= frame_start ? next_frame_angle : angle_latched;
  end

  // ring entries waiting for dispatch
  // the point unit raises entry_busy at the edge that samples dispatch_valid, so the pending bit
  // can fall at that edge without a cycle in which the entry looks free
  logic [15:0] mask_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_pending <= '0;
    end else begin
      if (dispatch_valid) begin
        mask_pending[dispatch_entry] <= 1'b0;
      end
      if (beat_valid && beat_row_first) begin
        mask_pending[beat_entry] <= 1'b1;
      end
    end
  end

  // partition slots
  logic [3:0] slot_available;
  logic [3:0] slot_full;

  for (genvar p = 0; p < 4; p++) begin : slot
    link_credits #(.INITIAL(2)) u_slots (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (slot_clear[p]),
      .take      (beat_valid && beat_row_first && beat_angle && beat_row[1:0] == 2'(p)),
      .give      (slot_free[p]),
      .available (slot_available[p]),
      .full      (slot_full[p])
    );
  end

  assign slots_full = &slot_full;

  // ready at the next row start
  logic [15:0] entry_free;
  logic [3:0]  next_entry;
  logic [1:0]  next_partition;
  logic        current_ok;
  logic        following_ok;
  logic        ready_next;

  assign entry_free = entry_retired & ~entry_busy & ~mask_pending;
  assign next_entry = entry_count + 4'd1;
  assign next_partition = row_count[1:0] + 2'd1;

  // a frame that starts while the sequencer is idle or running may become an angle frame at its
  // first beat, so it waits for a slot in partition 0 whatever the current mode
  always_comb begin
    if (frame_start) begin
      current_ok = entry_free[entry_count] && !hold && (!angle_possible || slot_available[0]);
    end else begin
      current_ok = entry_free[entry_count] && (!angle_latched || slot_available[row_count[1:0]]);
    end

    if (last_row) begin
      following_ok = entry_free[next_entry] && !hold && (!angle_possible || slot_available[0]);
    end else begin
      following_ok = entry_free[next_entry] && (!angle_latched || slot_available[next_partition]);
    end

    if (accept) begin
      ready_next = row_end ? following_ok : 1'b1;
    end else begin
      ready_next = row_start ? current_ok : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cube_tready <= 1'b0;
    end else begin
      cube_tready <= ready_next;
    end
  end

endmodule
