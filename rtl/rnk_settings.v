// Ranker settings

module rnk_settings (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_we,
    input  wire [7:0]   cfg_addr,
    input  wire [15:0]  cfg_data,
    input  wire         cfg_commit,
    input  wire         cfg_activate,
    output wire [9:0]   min_tracks0,
    output wire [9:0]   min_tracks1,
    output wire [127:0] mult_weight0,
    output wire [127:0] mult_weight1
);

    localparam [9:0]   MIN_DEFAULT = 10'd1;
    localparam [127:0] MULT_DEFAULT = {16{8'd64}};

    reg [9:0]   pending_min;
    reg [127:0] pending_mult;
    reg [9:0]   staged_min;
    reg [127:0] staged_mult;
    reg [9:0]   active0_min;
    reg [127:0] active0_mult;
    reg [9:0]   active1_min;
    reg [127:0] active1_mult;
    reg         pointer;

    reg [9:0]   next_min;
    reg [127:0] next_mult;
    integer     i;

    // Apply this edge's write
    always @(*) begin
        next_min = pending_min;
        next_mult = pending_mult;
        if (cfg_we && cfg_addr == 8'h03)
            next_min = cfg_data[9:0];
        for (i = 0; i < 16; i = i + 1) begin
            if (cfg_we && cfg_addr[7:4] == 4'h1 && {28'd0, cfg_addr[3:0]} == i)
                next_mult[8*i +: 8] = cfg_data[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pending_min <= MIN_DEFAULT;
            pending_mult <= MULT_DEFAULT;
            staged_min <= MIN_DEFAULT;
            staged_mult <= MULT_DEFAULT;
            active0_min <= MIN_DEFAULT;
            active0_mult <= MULT_DEFAULT;
            active1_min <= MIN_DEFAULT;
            active1_mult <= MULT_DEFAULT;
            pointer <= 1'b0;
        end else begin
            pending_min <= next_min;
            pending_mult <= next_mult;

            if (cfg_commit) begin
                staged_min <= next_min;
                staged_mult <= next_mult;
            end

            // Activate the staged set as it was before this edge's commit
            if (cfg_activate) begin
                pointer <= ~pointer;
                if (pointer) begin
                    active0_min <= staged_min;
                    active0_mult <= staged_mult;
                end else begin
                    active1_min <= staged_min;
                    active1_mult <= staged_mult;
                end
            end
        end
    end

    assign min_tracks0 = active0_min;
    assign min_tracks1 = active1_min;
    assign mult_weight0 = active0_mult;
    assign mult_weight1 = active1_mult;

endmodule
