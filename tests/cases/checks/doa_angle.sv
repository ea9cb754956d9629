module doa_angle #(
    parameter LANES = 4
) (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic         cw_valid,
    input  logic         cw_first,
    input  logic [127:0] cw_data,
    input  logic         det_valid,
    input  logic [7:0]   det_row,
    input  logic [63:0]  det_mask,
    output logic         det_credit,
    output logic         pk_valid,
    output logic [7:0]   pk_row,
    output logic [5:0]   pk_doppler,
    output logic [4:0]   pk_azimuth,
    output logic [2:0]   pk_elevation,
    output logic [31:0]  pk_power,
    output logic         pk_last,
    input  logic         pk_credit,
    output logic         slot_free,
    input  logic         cfg_we,
    input  logic [8:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    input  logic         bist_start,
    output logic         bist_done,
    output logic [9:0]   bist_fail,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,
    input  logic         test_mode
);

    localparam int GROUPS = 4 / LANES;
    localparam int DEPTH = 2 * GROUPS;

    // any LANES other than 2 or 4 gives two equal enum values, which stops elaboration
    localparam bit LANES_SUPPORTED = LANES == 2 || LANES == 4;
    typedef enum logic [1:0] {
        LANES_CHECK_BASE = 2'd0,
        LANES_CHECK_VALUE = LANES_SUPPORTED ? 2'd1 : 2'd0
    } lanes_check_t;

    logic                             reset_n_reg;
    logic                             cw_valid_reg;
    logic                             cw_first_reg;
    logic [127:0]                     cw_data_reg;
    logic                             det_valid_reg;
    logic [7:0]                       det_row_reg;
    logic [63:0]                      det_mask_reg;
    logic                             pk_credit_reg;
    logic                             cfg_we_reg;
    logic [8:0]                       cfg_addr_reg;
    logic [31:0]                      cfg_wdata_reg;
    logic                             bist_start_reg;
    logic                             bist_done_reg;
    logic [9:0]                       bist_fail_reg;

    logic                             next_valid;
    logic [7:0]                       next_row;
    logic [5:0]                       next_bin;
    logic                             next_slot;
    logic                             next_last;
    logic                             next_take;
    logic                             slot_release;
    logic                             slot_free_pulse;
    logic                             return_busy;

    logic                             bank_read;
    logic [2:0]                       bank_index;
    logic [7:0]                       bank_read_address;
    logic                             weight_read;
    logic [7:0]                       weight_read_address;
    logic                             beam_read;
    logic [6:0]                       beam_read_address;
    logic                             elevation_begin;
    logic [7:0]                       detection_row;
    logic [5:0]                       detection_bin;
    logic                             lane_load;
    logic                             lane_azimuth;
    logic                             lane_parity;
    logic                             lane_group;
    logic [2:0]                       lane_bin;
    logic                             lane_beam_start;
    logic                             staging_load;
    logic [1:0]                       staging_word;
    logic                             accumulate_clear;
    logic                             hold_load;
    logic [3:0]                       hold_pair;
    logic                             sum_valid;
    logic                             sum_first;
    logic                             sum_last;

    logic [7:0]                       bank_enable;
    logic [7:0]                       bank_write;
    logic [7:0][7:0]                  bank_address;
    logic [127:0]                     bank_write_data;
    logic [7:0][127:0]                bank_read_data;
    logic [127:0]                     bank_word;
    logic                             weight_enable;
    logic                             weight_write;
    logic [7:0]                       weight_address;
    logic [31:0]                      weight_write_data;
    logic [31:0]                      weight_read_data;
    logic [15:0]                      bank_weight;
    logic [3:0]                       elevation_shift;
    logic                             beams_read_enable;
    logic [6:0]                       beams_read_address;
    logic                             beams_write_enable;
    logic [6:0]                       beams_write_address;
    logic [63:0]                      beams_write_data;
    logic [63:0]                      beams_read_data;

    logic [LANES-1:0][DEPTH-1:0][27:0] lane_real;
    logic [LANES-1:0][DEPTH-1:0][27:0] lane_imag;
    logic [LANES-1:0][27:0]           lane_value_real;
    logic [LANES-1:0][27:0]           lane_value_imag;
    logic [LANES-1:0][31:0]           elevation_word;
    logic                             power_valid;
    logic [30:0]                      power;

    logic                             bist_select;
    logic                             bist_enable;
    logic                             bist_write;
    logic [7:0]                       bist_address;
    logic                             bist_pattern;
    logic                             bist_check;
    logic                             bist_expected;
    logic                             bist_finished;
    logic                             bist_beams_enable;
    logic [9:0]                       bist_failed;

    // reset, registered once so that pin registers and logic leave reset together
    always_ff @(posedge clk_core) begin
        reset_n_reg <= rst_n;
    end

    // pin registers
    always_ff @(posedge clk_core) begin
        cw_valid_reg <= cw_valid;
        cw_first_reg <= cw_first;
        cw_data_reg <= cw_data;
        det_valid_reg <= det_valid;
        det_row_reg <= det_row;
        det_mask_reg <= det_mask;
        pk_credit_reg <= pk_credit;
        cfg_we_reg <= cfg_we;
        cfg_addr_reg <= cfg_addr;
        cfg_wdata_reg <= cfg_wdata;
        bist_start_reg <= bist_start;
    end

    // masks and detections
    angle_scheduler u_scheduler (
        .clk(clk_core),
        .reset_n(reset_n_reg),
        .mask_valid(det_valid_reg),
        .mask_row(det_row_reg),
        .mask_bits(det_mask_reg),
        .next_valid(next_valid),
        .next_row(next_row),
        .next_bin(next_bin),
        .next_slot(next_slot),
        .next_last(next_last),
        .next_take(next_take),
        .slot_release(slot_release),
        .det_credit(det_credit),
        .slot_free(slot_free_pulse)
    );

    assign slot_free = slot_free_pulse;

    angle_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk(clk_core),
        .reset_n(reset_n_reg),
        .next_valid(next_valid),
        .next_row(next_row),
        .next_bin(next_bin),
        .next_slot(next_slot),
        .next_last(next_last),
        .next_take(next_take),
        .return_busy(return_busy),
        .bank_read(bank_read),
        .bank_index(bank_index),
        .bank_address(bank_read_address),
        .weight_read(weight_read),
        .weight_address(weight_read_address),
        .beam_read(beam_read),
        .beam_address(beam_read_address),
        .slot_release(slot_release),
        .elevation_begin(elevation_begin),
        .detection_row(detection_row),
        .detection_bin(detection_bin),
        .lane_load(lane_load),
        .lane_azimuth(lane_azimuth),
        .lane_parity(lane_parity),
        .lane_group(lane_group),
        .lane_bin(lane_bin),
        .lane_beam_start(lane_beam_start),
        .staging_load(staging_load),
        .staging_word(staging_word),
        .accumulate_clear(accumulate_clear),
        .hold_load(hold_load),
        .hold_pair(hold_pair),
        .sum_valid(sum_valid),
        .sum_first(sum_first),
        .sum_last(sum_last)
    );

    // cube write path and bank reads
    angle_bank_access u_bank_access (
        .clk(clk_core),
        .reset_n(reset_n_reg),
        .cube_valid(cw_valid_reg),
        .cube_first(cw_first_reg),
        .cube_data(cw_data_reg),
        .read_enable(bank_read),
        .read_bank(bank_index),
        .read_address(bank_read_address),
        .slot_free(slot_free_pulse),
        .bank_enable(bank_enable),
        .bank_write(bank_write),
        .bank_address(bank_address),
        .bank_write_data(bank_write_data),
        .bank_read_data(bank_read_data),
        .read_word(bank_word)
    );

    // weights and settings
    angle_config u_config (
        .clk(clk_core),
        .reset_n(reset_n_reg),
        .config_write(cfg_we_reg),
        .config_address(cfg_addr_reg),
        .config_data(cfg_wdata_reg),
        .weight_read(weight_read),
        .weight_read_address(weight_read_address),
        .weight_enable(weight_enable),
        .weight_write(weight_write),
        .weight_address(weight_address),
        .weight_write_data(weight_write_data),
        .elevation_shift(elevation_shift)
    );

    assign bank_weight = lane_parity ? weight_read_data[31:16] : weight_read_data[15:0];

    // lanes
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        angle_lane #(
            .DEPTH(DEPTH)
        ) u_lane (
            .clk(clk_core),
            .load(lane_load),
            .select_bank(lane_azimuth),
            .bank_word(bank_word),
            .row(2'(l + LANES * lane_group)),
            .beam_word(elevation_word[l]),
            .bank_weight(bank_weight),
            .bin(lane_bin),
            .clear(accumulate_clear),
            .loop_real(lane_real[l]),
            .loop_imag(lane_imag[l])
        );

        assign lane_value_real[l] = lane_real[l][0];
        assign lane_value_imag[l] = lane_imag[l][0];
    end

    // beam memory traffic
    angle_beam_store #(
        .LANES(LANES),
        .DEPTH(DEPTH)
    ) u_beam_store (
        .clk(clk_core),
        .reset_n(reset_n_reg),
        .hold_load(hold_load),
        .hold_pair(hold_pair),
        .lane_real(lane_real),
        .lane_imag(lane_imag),
        .read_request(beam_read),
        .read_request_address(beam_read_address),
        .staging_load(staging_load),
        .staging_word(staging_word),
        .elevation_shift(elevation_shift),
        .beam_start(lane_beam_start),
        .group(lane_group),
        .elevation_word(elevation_word),
        .beam_read_enable(beams_read_enable),
        .beam_read_address(beams_read_address),
        .beam_write_enable(beams_write_enable),
        .beam_write_address(beams_write_address),
        .beam_write_data(beams_write_data),
        .beam_read_data(beams_read_data)
    );

    // spectrum power and peaks
    angle_power #(
        .LANES(LANES)
    ) u_power (
        .clk(clk_core),
        .reset_n(reset_n_reg),
        .sum_valid(sum_valid),
        .sum_first(sum_first),
        .sum_last(sum_last),
        .lane_real(lane_value_real),
        .lane_imag(lane_value_imag),
        .power_valid(power_valid),
        .power(power)
    );

    angle_peaks u_peaks (
        .clk(clk_core),
        .reset_n(reset_n_reg),
        .start(elevation_begin),
        .detection_row(detection_row),
        .detection_bin(detection_bin),
        .power_valid(power_valid),
        .power(power),
        .credit_return(pk_credit_reg),
        .busy(return_busy),
        .pk_valid(pk_valid),
        .pk_row(pk_row),
        .pk_doppler(pk_doppler),
        .pk_azimuth(pk_azimuth),
        .pk_elevation(pk_elevation),
        .pk_power(pk_power),
        .pk_last(pk_last)
    );

    // channel vectors, banks 0 to 3 for slot 0 and 4 to 7 for slot 1
    sram_sp #(
        .WORDS(256),
        .BITS(128)
    ) u_bank0 (
        .clk(clk_core),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .address(bank_address[0]),
        .write_data(bank_write_data),
        .read_data(bank_read_data[0]),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({128{bist_pattern}})
    );

    sram_sp #(
        .WORDS(256),
        .BITS(128)
    ) u_bank1 (
        .clk(clk_core),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .address(bank_address[1]),
        .write_data(bank_write_data),
        .read_data(bank_read_data[1]),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({128{bist_pattern}})
    );

    sram_sp #(
        .WORDS(256),
        .BITS(128)
    ) u_bank2 (
        .clk(clk_core),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .address(bank_address[2]),
        .write_data(bank_write_data),
        .read_data(bank_read_data[2]),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({128{bist_pattern}})
    );

    sram_sp #(
        .WORDS(256),
        .BITS(128)
    ) u_bank3 (
        .clk(clk_core),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .address(bank_address[3]),
        .write_data(bank_write_data),
        .read_data(bank_read_data[3]),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({128{bist_pattern}})
    );

    sram_sp #(
        .WORDS(256),
        .BITS(128)
    ) u_bank4 (
        .clk(clk_core),
        .enable(bank_enable[4]),
        .write(bank_write[4]),
        .address(bank_address[4]),
        .write_data(bank_write_data),
        .read_data(bank_read_data[4]),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({128{bist_pattern}})
    );

    sram_sp #(
        .WORDS(256),
        .BITS(128)
    ) u_bank5 (
        .clk(clk_core),
        .enable(bank_enable[5]),
        .write(bank_write[5]),
        .address(bank_address[5]),
        .write_data(bank_write_data),
        .read_data(bank_read_data[5]),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({128{bist_pattern}})
    );

    sram_sp #(
        .WORDS(256),
        .BITS(128)
    ) u_bank6 (
        .clk(clk_core),
        .enable(bank_enable[6]),
        .write(bank_write[6]),
        .address(bank_address[6]),
        .write_data(bank_write_data),
        .read_data(bank_read_data[6]),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({128{bist_pattern}})
    );

    sram_sp #(
        .WORDS(256),
        .BITS(128)
    ) u_bank7 (
        .clk(clk_core),
        .enable(bank_enable[7]),
        .write(bank_write[7]),
        .address(bank_address[7]),
        .write_data(bank_write_data),
        .read_data(bank_read_data[7]),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({128{bist_pattern}})
    );

    // azimuth weights
    sram_sp #(
        .WORDS(256),
        .BITS(32)
    ) u_weights (
        .clk(clk_core),
        .enable(weight_enable),
        .write(weight_write),
        .address(weight_address),
        .write_data(weight_write_data),
        .read_data(weight_read_data),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_write_data({32{bist_pattern}})
    );

    // azimuth beams; the 128-word macro sits out the upper half of the march
    assign bist_beams_enable = bist_enable && !bist_address[7];

    sram_1r1w #(
        .WORDS(128),
        .BITS(64)
    ) u_beams (
        .clk(clk_core),
        .read_enable(beams_read_enable),
        .read_address(beams_read_address),
        .read_data(beams_read_data),
        .write_enable(beams_write_enable),
        .write_address(beams_write_address),
        .write_data(beams_write_data),
        .bist_select(bist_select),
        .bist_read_enable(bist_beams_enable && !bist_write),
        .bist_read_address(bist_address[6:0]),
        .bist_write_enable(bist_beams_enable && bist_write),
        .bist_write_address(bist_address[6:0]),
        .bist_write_data({64{bist_pattern}})
    );

    // memory test
    mbist_controller #(
        .DEPTH_BITS(8)
    ) u_mbist (
        .clk(clk_core),
        .rst_n(reset_n_reg),
        .start(bist_start_reg),
        .busy(),
        .done(bist_finished),
        .bist_select(bist_select),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_pattern(bist_pattern),
        .check(bist_check),
        .expected(bist_expected)
    );

    for (genvar b = 0; b < 8; b++) begin : g_bank_check
        mbist_compare #(
            .BITS(128),
            .WORDS(256)
        ) u_compare (
            .clk(clk_core),
            .rst_n(reset_n_reg),
            .start(bist_start_reg),
            .check(bist_check),
            .expected(bist_expected),
            .check_address(bist_address),
            .read_data(bank_read_data[b]),
            .fail(bist_failed[b])
        );
    end

    mbist_compare #(
        .BITS(32),
        .WORDS(256)
    ) u_weights_check (
        .clk(clk_core),
        .rst_n(reset_n_reg),
        .start(bist_start_reg),
        .check(bist_check),
        .expected(bist_expected),
        .check_address(bist_address),
        .read_data(weight_read_data),
        .fail(bist_failed[8])
    );

    mbist_compare #(
        .BITS(64),
        .WORDS(128)
    ) u_beams_check (
        .clk(clk_core),
        .rst_n(reset_n_reg),
        .start(bist_start_reg),
        .check(bist_check),
        .expected(bist_expected),
        .check_address(bist_address),
        .read_data(beams_read_data),
        .fail(bist_failed[9])
    );

    always_ff @(posedge clk_core) begin
        if (!reset_n_reg) begin
            bist_done_reg <= 1'b0;
            bist_fail_reg <= '0;
        end else begin
            bist_done_reg <= bist_finished;
            bist_fail_reg <= bist_failed;
        end
    end

    assign bist_done = bist_done_reg;
    assign bist_fail = bist_fail_reg;

    // chains are stitched after synthesis
    assign scan_out = '0;

endmodule
