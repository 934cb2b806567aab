// Accumulator settings registers

module acc_settings (
    input  wire        clk,
    input  wire        rst,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [15:0] cfg_data,
    input  wire        cfg_commit,
    input  wire        cfg_activate,
    output wire [27:0] active0,
    output wire [27:0] active1
);

    // Set layout: WINDOW 27:22, CHI2_MAX 21:18, QUAL_MIN 17:14, PT_MIN 13:0
    localparam [27:0] DEFAULTS = {6'd6, 4'd11, 4'd2, 14'd64};

    reg  [27:0] pending;
    reg  [27:0] staged;
    reg  [27:0] set0;
    reg  [27:0] set1;
    reg         pointer;
    reg  [27:0] pending_next;

    // Apply this edge's write
    always @(*) begin
        pending_next = pending;
        if (cfg_we) begin
            case (cfg_addr)
                8'h00: pending_next[13:0] = cfg_data[13:0];
                8'h01: begin
                    pending_next[17:14] = cfg_data[3:0];
                    pending_next[21:18] = cfg_data[7:4];
                end
                8'h02: pending_next[27:22] = cfg_data[5:0];
                default: pending_next = pending;
            endcase
        end
    end

    // Stage and activate
    always @(posedge clk) begin
        if (rst) begin
            pending <= DEFAULTS;
            staged <= DEFAULTS;
            set0 <= DEFAULTS;
            set1 <= DEFAULTS;
            pointer <= 1'b0;
        end else begin
            pending <= pending_next;
            if (cfg_commit)
                staged <= pending_next;
            if (cfg_activate) begin
                pointer <= ~pointer;
                if (pointer)
                    set0 <= staged;
                else
                    set1 <= staged;
            end
        end
    end

    assign active0 = set0;
    assign active1 = set1;

endmodule
