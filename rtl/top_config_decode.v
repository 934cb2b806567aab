// Configuration decoder

module top_config_decode (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        accept,
    input  wire        pin_bx0,
    input  wire        word_valid,
    input  wire [1:0]  word_type,
    input  wire        word_end,
    input  wire [7:0]  word_addr,
    input  wire [15:0] word_data,
    output wire        set_now,
    output reg         cfg_we,
    output reg  [7:0]  cfg_addr,
    output reg  [15:0] cfg_data,
    output reg         cfg_commit,
    output reg         cfg_activate
);

    reg  bx0_q;
    reg  active_set;
    wire bx0_taken;
    wire config_word;

    // Register the strobe with the stream words
    always @(posedge clk) begin
        bx0_q <= pin_bx0;
    end

    assign bx0_taken = accept && bx0_q;
    assign config_word = accept && word_valid && word_type == 2'b10;

    // Headers taken with the strobe get the new set
    assign set_now = active_set ^ bx0_taken;

    // Track the active set
    always @(posedge clk) begin
        if (!rst_n)
            active_set <= 1'b0;
        else
            active_set <= set_now;
    end

    // Send writes, commits and activations
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_we <= 1'b0;
            cfg_commit <= 1'b0;
            cfg_activate <= 1'b0;
        end else begin
            cfg_we <= config_word;
            cfg_commit <= config_word && word_end;
            cfg_activate <= bx0_taken;
        end
    end

    always @(posedge clk) begin
        cfg_addr <= word_addr;
        cfg_data <= word_data;
    end

endmodule
