module angle_sequencer #(
    parameter LANES = 4
) (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       next_valid,
    input  logic [7:0] next_row,
    input  logic [5:0] next_bin,
    input  logic       next_slot,
    input  logic       next_last,
    output logic       next_take,
    input  logic       return_busy,
    output logic       bank_read,
    output logic [2:0] bank_index,
    output logic [7:0] bank_address,
    output logic       weight_read,
    output logic [7:0] weight_address,
    output logic       beam_read,
    output logic [6:0] beam_address,
    output logic       slot_release,
    output logic       elevation_begin,
    output logic [7:0] detection_row,
    output logic [5:0] detection_bin,
    output logic       lane_load,
    output logic       lane_azimuth,
    output logic       lane_parity,
    output logic       lane_group,
    output logic [2:0] lane_bin,
    output logic       lane_beam_start,
    output logic       staging_load,
    output logic [1:0] staging_word,
    output logic       accumulate_clear,
    output logic       hold_load,
    output logic [3:0] hold_pair,
    output logic       sum_valid,
    output logic       sum_first,
    output logic       sum_last
);

    localparam int GROUPS = 4 / LANES;
    localparam int GROUP_BITS = GROUPS / 2;
    localparam int AZIMUTH_CYCLES = 2048 / LANES;
    localparam int ELEVATION_CYCLES = 1024 / LANES;
    localparam int COUNT_BITS = $clog2(AZIMUTH_CYCLES);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] AZIMUTH = 2'd1;
    localparam logic [1:0] WAIT = 2'd2;
    localparam logic [1:0] ELEVATION = 2'd3;

    logic [1:0]            state_reg;
    logic [COUNT_BITS-1:0] count_reg;
    logic [7:0]            row_reg;
    logic [5:0]            bin_reg;
    logic                  slot_reg;
    logic                  last_reg;
    logic                  release_reg;

    logic [3:1]            azimuth_stage_reg;
    logic [7:1]            elevation_stage_reg;
    logic [7:1]            pair_end_stage_reg;
    logic [3:1]            staging_stage_reg;
    logic [6:1]            clear_stage_reg;
    logic [3:1]            parity_stage_reg;
    logic [7:1]            group_stage_reg;
    logic [3:1]            beam_start_stage_reg;
    logic [2:0]            bin_stage_reg [1:3];
    logic [1:0]            word_stage_reg [1:3];
    logic [3:0]            pair_stage_reg [1:7];

    logic                  azimuth;
    logic                  elevation;
    logic                  azimuth_end;
    logic                  elevation_end;
    logic                  parity;
    logic                  group;
    logic [3:0]            channel;
    logic [3:0]            pair;
    logic                  pair_end;
    logic [2:0]            bin;
    logic [4:0]            beam;
    logic                  beam_start;
    logic                  prefetch;
    logic                  beam_fetch;

    // issue stage
    assign azimuth = state_reg == AZIMUTH;
    assign elevation = state_reg == ELEVATION;
    assign azimuth_end = count_reg == COUNT_BITS'(AZIMUTH_CYCLES - 1);
    assign elevation_end = count_reg == COUNT_BITS'(ELEVATION_CYCLES - 1);

    // azimuth count from the low end: beam parity, row group, channel, pair
    assign parity = count_reg[0];
    assign group = GROUPS == 2 && (azimuth ? count_reg[1] : count_reg[0]);
    assign channel = count_reg[GROUP_BITS + 1 +: 4];
    assign pair = count_reg[GROUP_BITS + 5 +: 4];
    assign pair_end = &count_reg[GROUP_BITS + 4:0];

    // elevation count: row group, bin, beam
    assign bin = count_reg[GROUP_BITS +: 3];
    assign beam = count_reg[GROUP_BITS + 3 +: 5];
    assign beam_start = count_reg[GROUP_BITS + 2:0] == '0;

    // the first beam is read during the last azimuth cycles, so it waits in the staging registers if the lanes stall
    assign prefetch = azimuth && &count_reg[COUNT_BITS-1:2];
    assign beam_fetch = elevation && &count_reg[GROUP_BITS + 2:2] && beam != 5'd31;

    assign next_take = next_valid && state_reg == IDLE;

    // engine
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state_reg <= IDLE;
            count_reg <= '0;
            release_reg <= 1'b0;
        end else begin
            release_reg <= azimuth && azimuth_end && last_reg;
            case (state_reg)
                IDLE: begin
                    if (next_valid) begin
                        state_reg <= AZIMUTH;
                    end
                end
                AZIMUTH: begin
                    count_reg <= azimuth_end ? '0 : count_reg + 1'b1;
                    if (azimuth_end) begin
                        state_reg <= return_busy ? WAIT : ELEVATION;
                    end
                end
                WAIT: begin
                    if (!return_busy) begin
                        state_reg <= ELEVATION;
                    end
                end
                default: begin
                    count_reg <= elevation_end ? '0 : count_reg + 1'b1;
                    if (elevation_end) begin
                        state_reg <= IDLE;
                    end
                end
            endcase
        end
    end

    // current detection
    always_ff @(posedge clk) begin
        if (next_take) begin
            row_reg <= next_row;
            bin_reg <= next_bin;
            slot_reg <= next_slot;
            last_reg <= next_last;
        end
    end

    // memory requests
    assign bank_read = azimuth;
    assign bank_index = {slot_reg, bin_reg[5:4]};
    assign bank_address = {bin_reg[3:0], channel};
    assign weight_read = azimuth;
    assign weight_address = {pair, channel};
    assign beam_read = prefetch || beam_fetch;
    assign beam_address = {prefetch ? 5'd0 : beam + 5'd1, count_reg[1:0]};

    assign slot_release = release_reg;
    assign elevation_begin = elevation && count_reg == '0;
    assign detection_row = row_reg;
    assign detection_bin = bin_reg;

    // control pipeline
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            azimuth_stage_reg <= '0;
            elevation_stage_reg <= '0;
            pair_end_stage_reg <= '0;
            staging_stage_reg <= '0;
        end else begin
            azimuth_stage_reg <= {azimuth_stage_reg[2:1], azimuth};
            elevation_stage_reg <= {elevation_stage_reg[6:1], elevation};
            pair_end_stage_reg <= {pair_end_stage_reg[6:1], azimuth && pair_end};
            staging_stage_reg <= {staging_stage_reg[2:1], beam_read};
        end
    end

    always_ff @(posedge clk) begin
        clear_stage_reg <= {clear_stage_reg[5:1], elevation || channel == 4'd0};
        parity_stage_reg <= {parity_stage_reg[2:1], parity};
        group_stage_reg <= {group_stage_reg[6:1], group};
        beam_start_stage_reg <= {beam_start_stage_reg[2:1], elevation && beam_start};
        bin_stage_reg[1] <= bin;
        word_stage_reg[1] <= count_reg[1:0];
        pair_stage_reg[1] <= pair;
        for (int n = 2; n <= 3; n++) begin
            bin_stage_reg[n] <= bin_stage_reg[n-1];
            word_stage_reg[n] <= word_stage_reg[n-1];
        end
        for (int n = 2; n <= 7; n++) begin
            pair_stage_reg[n] <= pair_stage_reg[n-1];
        end
    end

    // lane inputs
    assign lane_azimuth = azimuth_stage_reg[3];
    assign lane_load = azimuth_stage_reg[3] || (elevation_stage_reg[3] && (GROUPS == 2 || beam_start_stage_reg[3]));
    assign lane_parity = parity_stage_reg[3];
    assign lane_group = group_stage_reg[3];
    assign lane_bin = bin_stage_reg[3];
    assign lane_beam_start = beam_start_stage_reg[3];
    assign staging_load = staging_stage_reg[3];
    assign staging_word = word_stage_reg[3];

    // accumulators and beam sums
    assign accumulate_clear = clear_stage_reg[6];
    assign hold_load = pair_end_stage_reg[7];
    assign hold_pair = pair_stage_reg[7];
    assign sum_valid = elevation_stage_reg[7];
    assign sum_first = !group_stage_reg[7];
    assign sum_last = GROUPS == 1 || group_stage_reg[7];

endmodule
