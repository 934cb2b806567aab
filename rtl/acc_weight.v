// Track weight and bin

module acc_weight (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire        in_last,
    input  wire        in_header,
    input  wire [36:0] in_data,
    input  wire [27:0] active0,
    input  wire [27:0] active1,
    output reg         out_track,
    output reg         out_pass,
    output reg  [14:0] out_weight,
    output reg  [9:0]  out_bin,
    output reg         out_prompt,
    output reg  [8:0]  out_index,
    output reg         out_header,
    output reg  [7:0]  out_tag,
    output reg         out_set,
    output reg         out_close,
    output reg  [9:0]  out_count,
    output reg         out_parity
);

    // Event state
    reg        in_event;
    reg        event_set;
    reg        parity;
    reg  [9:0] index;

    wire       header = in_valid & in_header;
    wire       track_word = in_valid & ~in_header & in_event;
    wire       take = track_word & ~index[9];
    wire       close = (header & in_last) | (track_word & in_last);
    wire       word_set = header ? in_data[8] : event_set;
    wire [27:0] settings = word_set ? active1 : active0;

    wire [13:0] pt = in_data[36:23];
    wire [12:0] z0 = in_data[22:10];
    wire [3:0]  qual = in_data[9:6];
    wire [3:0]  chi2 = in_data[5:2];

    always @(posedge clk) begin
        if (rst) begin
            in_event <= 1'b0;
            event_set <= 1'b0;
            parity <= 1'b0;
            index <= 10'd0;
        end else begin
            if (header) begin
                in_event <= ~in_last;
                event_set <= in_data[8];
                index <= 10'd0;
            end else if (take) begin
                index <= index + 10'd1;
            end
            if (track_word & in_last)
                in_event <= 1'b0;
            if (close)
                parity <= ~parity;
        end
    end

    // Stage 1: partial products and cuts
    reg        s1_track;
    reg        s1_pass;
    reg [13:0] s1_high;
    reg [13:0] s1_cross;
    reg [13:0] s1_low;
    reg [9:0]  s1_bin;
    reg        s1_prompt;
    reg [8:0]  s1_index;
    reg        s1_header;
    reg [7:0]  s1_tag;
    reg        s1_set;
    reg        s1_close;
    reg [9:0]  s1_count;
    reg        s1_parity;

    always @(posedge clk) begin
        if (rst) begin
            s1_track <= 1'b0;
            s1_header <= 1'b0;
            s1_close <= 1'b0;
        end else begin
            s1_track <= take;
            s1_header <= header;
            s1_close <= close;
        end
        s1_pass <= (pt >= settings[13:0]) & (qual >= settings[17:14]) & (chi2 <= settings[21:18]);
        s1_high <= pt[13:7] * pt[13:7];
        s1_cross <= pt[13:7] * pt[6:0];
        s1_low <= pt[6:0] * pt[6:0];
        s1_bin <= {~z0[12], z0[11:3]};
        s1_prompt <= ~in_data[1] & ~in_data[0];
        s1_index <= index[8:0];
        s1_tag <= in_data[7:0];
        s1_set <= word_set;
        s1_count <= header ? 10'd0 : index + {9'd0, take};
        s1_parity <= parity;
    end

    // Stage 2: sum of the partial products
    reg        s2_track;
    reg        s2_pass;
    reg [17:0] s2_square;
    reg [9:0]  s2_bin;
    reg        s2_prompt;
    reg [8:0]  s2_index;
    reg        s2_header;
    reg [7:0]  s2_tag;
    reg        s2_set;
    reg        s2_close;
    reg [9:0]  s2_count;
    reg        s2_parity;

    wire [27:0] square = {s1_high, 14'd0} + {6'd0, s1_cross, 8'd0} + {14'd0, s1_low};

    always @(posedge clk) begin
        if (rst) begin
            s2_track <= 1'b0;
            s2_header <= 1'b0;
            s2_close <= 1'b0;
        end else begin
            s2_track <= s1_track;
            s2_header <= s1_header;
            s2_close <= s1_close;
        end
        s2_pass <= s1_pass;
        s2_square <= square[27:10];
        s2_bin <= s1_bin;
        s2_prompt <= s1_prompt;
        s2_index <= s1_index;
        s2_tag <= s1_tag;
        s2_set <= s1_set;
        s2_count <= s1_count;
        s2_parity <= s1_parity;
    end

    // Stage 3: saturate
    always @(posedge clk) begin
        if (rst) begin
            out_track <= 1'b0;
            out_header <= 1'b0;
            out_close <= 1'b0;
        end else begin
            out_track <= s2_track;
            out_header <= s2_header;
            out_close <= s2_close;
        end
        out_pass <= s2_pass;
        out_weight <= (|s2_square[17:15]) ? 15'h7fff : s2_square[14:0];
        out_bin <= s2_bin;
        out_prompt <= s2_prompt;
        out_index <= s2_index;
        out_tag <= s2_tag;
        out_set <= s2_set;
        out_count <= s2_count;
        out_parity <= s2_parity;
    end

endmodule
