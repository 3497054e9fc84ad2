// NCO and complex mixer
module nco_mixer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              run,
    input  logic [31:0]       nco_freq,
    input  logic [11:0]       in_i,
    input  logic [11:0]       in_q,
    input  logic              in_valid,
    output logic [11:0]       mix_i,
    output logic [11:0]       mix_q,
    output logic              mix_valid
);

    localparam int TABLE_SIZE = 256;
    localparam int TABLE_WIDTH = 11;

    // Build the quarter-wave table
    // The series runs in 2^-30 fixed point so that the model can repeat it exactly.
    function automatic logic [TABLE_SIZE*TABLE_WIDTH-1:0] build_sine_table();
        logic [TABLE_SIZE*TABLE_WIDTH-1:0] table_bits;
        logic [63:0] angle;
        logic [63:0] term;
        logic [63:0] total;
        logic [63:0] entry;
        for (int k = 0; k < TABLE_SIZE; k++) begin
            angle = (64'd3373259426 * 64'(2 * k + 1)) / 64'd1024;
            term = angle;
            total = angle;
            for (int n = 1; n < 7; n++) begin
                term = (term * angle) >> 30;
                term = (term * angle) >> 30;
                term = term / 64'((2 * n) * (2 * n + 1));
                if (n % 2 == 1) begin
                    total = total - term;
                end else begin
                    total = total + term;
                end
            end
            entry = (total * 64'd2047 + 64'd536870912) >> 30;
            table_bits[k*TABLE_WIDTH +: TABLE_WIDTH] = entry[TABLE_WIDTH-1:0];
        end
        return table_bits;
    endfunction

    localparam logic [TABLE_SIZE*TABLE_WIDTH-1:0] SINE_TABLE = build_sine_table();

    logic [31:0]        phase;
    logic [9:0]         sine_index;
    logic [9:0]         cosine_index;
    logic [7:0]         sine_offset;
    logic [7:0]         cosine_offset;
    logic [10:0]        sine_magnitude;
    logic [10:0]        cosine_magnitude;
    logic signed [11:0] sine_value;
    logic signed [11:0] cosine_value;

    logic               table_valid;
    logic signed [11:0] table_i;
    logic signed [11:0] table_q;
    logic signed [11:0] sine;
    logic signed [11:0] cosine;

    logic               product_valid;
    logic signed [23:0] product_i_cosine;
    logic signed [23:0] product_q_sine;
    logic signed [23:0] product_q_cosine;
    logic signed [23:0] product_i_sine;

    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;
    logic signed [13:0] scaled_i;
    logic signed [13:0] scaled_q;
    logic [11:0]        saturated_i;
    logic [11:0]        saturated_q;

    // Advance the phase on each accepted sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (!run) begin
            phase <= '0;
        end else if (in_valid) begin
            phase <= phase + nco_freq;
        end
    end

    // Look up sine and cosine
    always_comb begin
        sine_index = phase[31:22];
        cosine_index = phase[31:22] + 10'd256;
        sine_offset = sine_index[8] ? ~sine_index[7:0] : sine_index[7:0];
        cosine_offset = cosine_index[8] ? ~cosine_index[7:0] : cosine_index[7:0];
        sine_magnitude = SINE_TABLE[sine_offset*TABLE_WIDTH +: TABLE_WIDTH];
        cosine_magnitude = SINE_TABLE[cosine_offset*TABLE_WIDTH +: TABLE_WIDTH];
        sine_value = sine_index[9] ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
        cosine_value = cosine_index[9] ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
    end

    // Register table outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
        end else begin
            table_valid <= run & in_valid;
        end
    end

    always_ff @(posedge clk) begin
        table_i <= signed'(in_i);
        table_q <= signed'(in_q);
        sine <= sine_value;
        cosine <= cosine_value;
    end

    // Multiply
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= run & table_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_i_cosine <= table_i * cosine;
        product_q_sine <= table_q * sine;
        product_q_cosine <= table_q * cosine;
        product_i_sine <= table_i * sine;
    end

    // Sum, round and saturate
    always_comb begin
        sum_i = 25'(product_i_cosine) + 25'(product_q_sine) + 25'sd1024;
        sum_q = 25'(product_q_cosine) - 25'(product_i_sine) + 25'sd1024;
        scaled_i = 14'(sum_i >>> 11);
        scaled_q = 14'(sum_q >>> 11);
        if (scaled_i > 14'sd2047) begin
            saturated_i = 12'h7FF;
        end else if (scaled_i < -14'sd2048) begin
            saturated_i = 12'h800;
        end else begin
            saturated_i = scaled_i[11:0];
        end
        if (scaled_q > 14'sd2047) begin
            saturated_q = 12'h7FF;
        end else if (scaled_q < -14'sd2048) begin
            saturated_q = 12'h800;
        end else begin
            saturated_q = scaled_q[11:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_valid <= 1'b0;
        end else begin
            mix_valid <= run & product_valid;
        end
    end

    always_ff @(posedge clk) begin
        mix_i <= saturated_i;
        mix_q <= saturated_q;
    end

endmodule
