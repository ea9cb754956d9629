module angle_link #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_row_first,
  input  logic [1:0]   beat_partition,
  input  logic         beat_angle,
  output logic         cw_valid,
  output logic         cw_first,
  output logic [127:0] cw_data,

  input  logic         partition_reset_n,
  output logic         angle_rst_n,

  input  logic         isolate,
  input  logic         test_mode,
  input  logic         det_credit,
  input  logic         pk_valid,
  input  logic [7:0]   pk_row,
  input  logic [5:0]   pk_doppler,
  input  logic [4:0]   pk_azimuth,
  input  logic [2:0]   pk_elevation,
  input  logic [31:0]  pk_power,
  input  logic         pk_last,
  input  logic         slot_free,
  input  logic         bist_done,
  input  logic [9:0]   bist_fail,
  input  logic [3:0]   scan_out,

  output logic         det_credit_q,
  output logic         pk_valid_q,
  output logic [7:0]   pk_row_q,
  output logic [5:0]   pk_doppler_q,
  output logic [4:0]   pk_azimuth_q,
  output logic [2:0]   pk_elevation_q,
  output logic [31:0]  pk_power_q,
  output logic         pk_last_q,
  output logic         slot_free_q,
  output logic         bist_done_q,
  output logic [9:0]   bist_fail_q,
  output logic [3:0]   scan_out_clamped
);

  // cube router (e1)
  logic select;

  assign select = beat_valid && beat_angle && beat_partition == 2'(INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      cw_first <= beat_row_first;
      cw_data <= beat_data;
    end
  end

  // beat at the partition pins by e2
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && $past(select)) begin
      assert (cw_valid && cw_first == $past(beat_row_first) && cw_data == $past(beat_data));
    end
  end

  // partition reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_rst_n <= 1'b0;
    end else begin
      angle_rst_n <= partition_reset_n;
    end
  end

  // isolation clamps, then the first top flop
  localparam int OUTPUTS = 69;

  logic [OUTPUTS-1:0] raw;
  logic [OUTPUTS-1:0] clamped;

  assign raw = {det_credit, pk_valid, pk_row, pk_doppler, pk_azimuth, pk_elevation, pk_power, pk_last, slot_free, bist_done, bist_fail};

  // each link registers the isolation next to its clamps, one cycle after the
  // sequencer; the keep attribute stops synthesis from merging the four links'
  // equal registers into one, which would drive the clamps of every link
  logic isolate_q;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolate_q <= 1'b1;
    end else begin
      isolate_q <= isolate;
    end
  end

  iso_clamp #(.WIDTH(OUTPUTS)) u_clamp (
    .d      (raw),
    .enable (!isolate_q),
    .q      (clamped)
  );

  // the chain outputs are held low outside test mode, so they never toggle in operation
  iso_clamp #(.WIDTH(4)) u_scan_clamp (
    .d      (scan_out),
    .enable (test_mode && !isolate_q),
    .q      (scan_out_clamped)
  );

  always_ff @(posedge clk) begin
    {det_credit_q, pk_valid_q, pk_row_q, pk_doppler_q, pk_azimuth_q, pk_elevation_q, pk_power_q, pk_last_q, slot_free_q, bist_done_q, bist_fail_q} <= clamped;
  end

endmodule
