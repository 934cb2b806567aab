// Track stream pin registers

module top_stream_in #(
    parameter LOW_BITS = 8
) (
    input  wire                clk,
    input  wire                pin_valid,
    input  wire                pin_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0]         pin_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                 word_valid,
    output reg                 word_last,
    output reg  [1:0]          word_type,
    output reg  [36:0]         word_fields,
    output reg  [LOW_BITS-1:0] word_low
);

    // Sample the pins without reset, because the accept window qualifies every word
    always @(posedge clk) begin
        word_valid <= pin_valid;
        word_last <= pin_last;
        word_type <= pin_data[95:94];
        word_fields <= pin_data[93:57];
        word_low <= pin_data[LOW_BITS-1:0];
    end

endmodule
