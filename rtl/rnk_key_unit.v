// Ranking key multiplier

module rnk_key_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire         in_flag,
    input  wire [4:0]   in_index,
    input  wire [25:0]  in_sum,
    input  wire [3:0]   in_class,
    input  wire [127:0] table_weights,
    output wire         out_valid,
    output wire         out_flag,
    output wire [4:0]   out_index,
    output wire [33:0]  out_key
);

    reg [3:0]   valid;
    reg [3:0]   flag;
    reg [4:0]   index1;
    reg [4:0]   index2;
    reg [4:0]   index3;
    reg [4:0]   index4;

    reg [25:0]  sum1;
    reg [7:0]   weight1;
    reg [27:0]  part0;
    reg [27:0]  part1;
    reg [27:0]  part2;
    reg [27:0]  part3;
    reg [29:0]  low;
    reg [29:0]  high;
    reg [33:0]  key;

    reg [7:0]   weight_now;
    integer m;

    // Look up the multiplicity weight
    always @(*) begin
        weight_now = 8'd0;
        for (m = 0; m < 16; m = m + 1) begin
            if ({28'd0, in_class} == m)
                weight_now = table_weights[8*m +: 8];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            valid <= 4'd0;
            flag <= 4'd0;
        end else begin
            valid <= {valid[2:0], in_valid};
            flag <= {flag[2:0], in_flag};
        end
        index1 <= in_index;
        index2 <= index1;
        index3 <= index2;
        index4 <= index3;
        sum1 <= in_sum;
        weight1 <= weight_now;
    end

    // Multiply in three adder stages, two weight bits a partial product
    always @(posedge clk) begin
        part0 <= (weight1[0] ? {2'b00, sum1} : 28'd0) + (weight1[1] ? {1'b0, sum1, 1'b0} : 28'd0);
        part1 <= (weight1[2] ? {2'b00, sum1} : 28'd0) + (weight1[3] ? {1'b0, sum1, 1'b0} : 28'd0);
        part2 <= (weight1[4] ? {2'b00, sum1} : 28'd0) + (weight1[5] ? {1'b0, sum1, 1'b0} : 28'd0);
        part3 <= (weight1[6] ? {2'b00, sum1} : 28'd0) + (weight1[7] ? {1'b0, sum1, 1'b0} : 28'd0);
        low <= {2'b00, part0} + {part1, 2'b00};
        high <= {2'b00, part2} + {part3, 2'b00};
        key <= {4'd0, low} + {high, 4'd0};
    end

    assign out_valid = valid[3];
    assign out_flag = flag[3];
    assign out_index = index4;
    assign out_key = key;

endmodule
