// Clock gate cell model

// Model of the kit's integrated clock gate for simulations outside sign-off,
// which supplies its own cell models. The enable latch is open while CLK is low.
module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
