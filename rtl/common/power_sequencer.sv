module power_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       angle_power,
    input  logic       angle_run,
    input  logic       between_frames,
    input  logic       drained,
    input  logic       pwr_ang_ack,
    input  logic       test_mode,
    output logic [2:0] state,
    output logic       running,
    output logic       isolate,
    output logic       partition_clock_enable,
    output logic       partition_reset_n,
    output logic       pwr_ang_req
);

    localparam logic [2:0] OFF = 3'd0;
    localparam logic [2:0] POWER_UP = 3'd1;
    localparam logic [2:0] IDLE = 3'd2;
    localparam logic [2:0] RUNNING = 3'd3;
    localparam logic [2:0] DRAIN = 3'd4;
    localparam logic [2:0] POWER_DOWN = 3'd5;

    logic [2:0] state_reg;
    logic [1:0] step_reg;
    logic [4:0] count_reg;
    logic       isolate_reg;
    logic       clock_enable_reg;
    logic       partition_reset_n_reg;
    logic       request_reg;
    logic       request_pin_reg;

    // the reset state is OFF with the partition clocks following pwr_ang_ack, so that a
    // core reset with the rail up also resets the partitions. power-up then waits for ack low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_reg <= OFF;
            step_reg <= 2'd0;
            count_reg <= 5'd0;
            isolate_reg <= 1'b1;
            clock_enable_reg <= pwr_ang_ack;
            partition_reset_n_reg <= 1'b0;
            request_reg <= 1'b0;
        end else begin
            case (state_reg)
                OFF: begin
                    clock_enable_reg <= pwr_ang_ack;
                    if (angle_power) begin
                        state_reg <= POWER_UP;
                        step_reg <= 2'd0;
                    end
                end

                POWER_UP: begin
                    case (step_reg)
                        2'd0: begin
                            clock_enable_reg <= pwr_ang_ack;
                            if (!pwr_ang_ack) begin
                                request_reg <= 1'b1;
                                step_reg <= 2'd1;
                            end
                        end
                        2'd1: begin
                            if (pwr_ang_ack) begin
                                clock_enable_reg <= 1'b1;
                                count_reg <= 5'd0;
                                step_reg <= 2'd2;
                            end
                        end
                        2'd2: begin
                            count_reg <= count_reg + 5'd1;
                            if (count_reg == 5'd31) begin
                                partition_reset_n_reg <= 1'b1;
                                step_reg <= 2'd3;
                            end
                        end
                        default: begin
                            isolate_reg <= 1'b0;
                            state_reg <= IDLE;
                            step_reg <= 2'd0;
                        end
                    endcase
                end

                IDLE: begin
                    if (!angle_power) begin
                        state_reg <= POWER_DOWN;
                        step_reg <= 2'd0;
                    end else if (angle_run && between_frames) begin
                        state_reg <= RUNNING;
                    end
                end

                RUNNING: begin
                    if ((!angle_run || !angle_power) && between_frames) begin
                        state_reg <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (drained && !angle_power) begin
                        state_reg <= POWER_DOWN;
                        step_reg <= 2'd0;
                    end else if (drained && between_frames) begin
                        state_reg <= IDLE;
                    end
                end

                POWER_DOWN: begin
                    case (step_reg)
                        2'd0: begin
                            isolate_reg <= 1'b1;
                            partition_reset_n_reg <= 1'b0;
                            step_reg <= 2'd1;
                        end
                        2'd1: begin
                            clock_enable_reg <= 1'b0;
                            step_reg <= 2'd2;
                        end
                        2'd2: begin
                            request_reg <= 1'b0;
                            step_reg <= 2'd3;
                        end
                        default: begin
                            if (!pwr_ang_ack) begin
                                state_reg <= OFF;
                                step_reg <= 2'd0;
                            end
                        end
                    endcase
                end

                default: begin
                    state_reg <= OFF;
                    step_reg <= 2'd0;
                end
            endcase
        end
    end

    // test mode
    // isolation follows the rail in test mode, because the sequencer flops carry scan
    // data then. the kept OR holds the rail request high through shift.
    assign isolate = test_mode ? !pwr_ang_ack : isolate_reg;

    // the request leaves through a register of its own, which stands at the pin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_pin_reg <= 1'b0;
        end else begin
            request_pin_reg <= request_reg;
        end
    end

    keep_or u_request_keep (
        .a(request_pin_reg),
        .b(test_mode),
        .y(pwr_ang_req)
    );

    assign state = state_reg;
    assign running = state_reg == RUNNING;
    assign partition_clock_enable = clock_enable_reg;
    assign partition_reset_n = partition_reset_n_reg;

endmodule
