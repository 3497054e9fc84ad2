// Burst timer and sample count
module burst_timer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              run,
    input  logic              dsp_active_at_smp,
    input  logic [15:0]       rs_i,
    input  logic [15:0]       rs_q,
    input  logic              rs_valid,
    input  logic              sched_request,
    input  logic [15:0]       sched_word,
    output logic              sched_acknowledge,
    output logic              fifo_write,
    output logic [32:0]       fifo_wdata,
    output logic [15:0]       count,
    output logic              passed_pulse,
    output logic              marked_pulse,
    output logic              smp_active
);

    localparam logic [15:0] WINDOW_ADVANCE = 16'd2;
    localparam logic [15:0] PASSED_WINDOW = 16'd4096;

    logic        request_at_smp;
    logic        accepting;
    logic        take;
    logic [15:0] window_start;
    logic [15:0] distance;
    logic        passed;
    logic        arm;
    logic        armed;
    logic [15:0] armed_window;
    logic        armed_clk;
    logic        mark;

    // Synchronize the request
    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(sched_request),
        .q(request_at_smp)
    );

    // Decide on a new word
    always_comb begin
        accepting = run & dsp_active_at_smp & ~armed;
        take = request_at_smp & ~sched_acknowledge & accepting;
        window_start = sched_word - WINDOW_ADVANCE;
        distance = count - window_start;
        passed = (distance != 16'd0) & (distance <= PASSED_WINDOW);
        arm = take & ~passed;
    end

    // Mark the sample at the window start
    // A word armed in this cycle can already match a sample arriving now.
    assign mark = rs_valid & run & dsp_active_at_smp & ((armed & (count == armed_window)) | (arm & (count == window_start)));

    // Acknowledge until the request falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_acknowledge <= 1'b0;
        end else if (take) begin
            sched_acknowledge <= 1'b1;
        end else if (!request_at_smp) begin
            sched_acknowledge <= 1'b0;
        end
    end

    // Hold the armed word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!(run & dsp_active_at_smp)) begin
            armed <= 1'b0;
        end else if (mark) begin
            armed <= 1'b0;
        end else if (arm) begin
            armed <= 1'b1;
        end
    end

    clock_gate u_armed_gate (
        .clk(clk),
        .enable(arm),
        .scan_en(scan_en),
        .gated_clk(armed_clk)
    );

    always_ff @(posedge armed_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_window <= '0;
        end else begin
            armed_window <= window_start;
        end
    end

    // Count resampled samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (!run) begin
            count <= '0;
        end else if (rs_valid) begin
            count <= count + 16'd1;
        end
    end

    // Write the sample with its start bit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= 1'b0;
            fifo_wdata <= '0;
        end else begin
            fifo_write <= run & rs_valid;
            fifo_wdata <= {mark, rs_i, rs_q};
        end
    end

    // Report events and state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passed_pulse <= 1'b0;
            marked_pulse <= 1'b0;
            smp_active <= 1'b0;
        end else begin
            passed_pulse <= take & passed;
            marked_pulse <= run & mark;
            smp_active <= run;
        end
    end

endmodule
