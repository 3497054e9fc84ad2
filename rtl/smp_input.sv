// Sample input registers
module smp_input (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [11:0]       smp_i,
    input  logic [11:0]       smp_q,
    input  logic              smp_valid,
    output logic [11:0]       in_i,
    output logic [11:0]       in_q,
    output logic              in_valid
);

    // Capture at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_i <= '0;
            in_q <= '0;
            in_valid <= 1'b0;
        end else begin
            in_i <= smp_i;
            in_q <= smp_q;
            in_valid <= smp_valid;
        end
    end

endmodule
