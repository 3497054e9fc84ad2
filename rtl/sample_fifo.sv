// Sample clock crossing FIFO
module sample_fifo (
    input  logic              scan_en,
    input  logic              write_clk,
    input  logic              write_rst_n,
    input  logic              write,
    input  logic [32:0]       wdata,
    input  logic              read_clk,
    input  logic              read_rst_n,
    input  logic              read,
    output logic [32:0]       rdata,
    output logic              empty
);

    localparam int DEPTH = 16;

    logic [DEPTH*33-1:0] storage;

    logic        write_alive;
    logic        read_alive_at_write;
    logic [4:0]  write_binary;
    logic [4:0]  write_binary_next;
    logic [4:0]  write_gray;
    logic [4:0]  read_gray_at_write;
    logic        full;
    logic        push;

    logic        read_alive;
    logic        write_alive_at_read;
    logic [4:0]  read_binary;
    logic [4:0]  read_binary_next;
    logic [4:0]  read_gray;
    logic [4:0]  write_gray_at_read;
    logic [4:0]  write_gray_delayed;
    logic        pop;

    // Mark each side out of reset
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_alive <= 1'b0;
        end else begin
            write_alive <= 1'b1;
        end
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_alive <= 1'b0;
        end else begin
            read_alive <= 1'b1;
        end
    end

    // Cross the reset levels
    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_read_alive_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_alive),
        .q(read_alive_at_write)
    );

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_write_alive_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_alive),
        .q(write_alive_at_read)
    );

    // Cross the pointers
    for (genvar b = 0; b < 5; b++) begin : g_pointer_sync
        sync_2ff #(
            .RESET_VALUE(1'b0)
        ) u_read_gray_sync (
            .clk(write_clk),
            .rst_n(write_rst_n),
            .d(read_gray[b]),
            .q(read_gray_at_write[b])
        );

        sync_2ff #(
            .RESET_VALUE(1'b0)
        ) u_write_gray_sync (
            .clk(read_clk),
            .rst_n(read_rst_n),
            .d(write_gray[b]),
            .q(write_gray_at_read[b])
        );
    end

    // Delay the write pointer one more read cycle
    // A write reset moves several Gray bits at once. The extra stage makes the falling write_alive_at_read
    // arrive no later than any pointer value caught during that move.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_gray_delayed <= '0;
        end else begin
            write_gray_delayed <= write_gray_at_read;
        end
    end

    // Push on the write side
    assign full = write_gray == {~read_gray_at_write[4:3], read_gray_at_write[2:0]};
    assign push = write & ~full & read_alive_at_write;
    assign write_binary_next = write_binary + 5'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (!read_alive_at_write) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Store words
    for (genvar w = 0; w < DEPTH; w++) begin : g_word
        logic        word_enable;
        logic        word_clk;
        logic [32:0] word;

        assign word_enable = push & (write_binary[3:0] == 4'(w));

        clock_gate u_gate (
            .clk(write_clk),
            .enable(word_enable),
            .scan_en(scan_en),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= wdata;
        end

        assign storage[w*33 +: 33] = word;
    end

    // Pop on the read side
    assign empty = ~write_alive_at_read | (write_gray_delayed == read_gray);
    assign pop = read & ~empty;
    assign read_binary_next = read_binary + 5'd1;
    assign rdata = storage[read_binary[3:0]*33 +: 33];

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (!write_alive_at_read) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
