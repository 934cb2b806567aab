// Best-K peak list

`include "siwa_config.vh"

module rnk_peak_list (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      clear,
    input  wire                      group_valid,
    input  wire                      group_last,
    input  wire [143:0]              group,
    output reg                       busy,
    output reg                       done,
    output wire [36*`SIWA_K-1:0]     entries
);

    localparam K = `SIWA_K;

    reg  [143:0] layer1;
    reg  [143:0] layer2;
    reg  [143:0] layer3;
    reg  [2:0]   last_delay;

    reg  [35:0]  entry [0:K-1];
    reg  [143:0] pass [0:K/2-1];
    wire [143:0] carry [0:K-1];
    reg  [K/2-1:0] token;

    wire [143:0] gated;
    wire [35:0]  g0;
    wire [35:0]  g1;
    wire [35:0]  g2;
    wire [35:0]  g3;
    wire [35:0]  l0;
    wire [35:0]  l1;
    wire [35:0]  l2;
    wire [35:0]  l3;
    wire [35:0]  m1;
    wire [35:0]  m2;

    genvar i;

    // Sort the group by key, largest first
    assign gated = group_valid ? group : 144'd0;
    assign g0 = gated[35:0];
    assign g1 = gated[71:36];
    assign g2 = gated[107:72];
    assign g3 = gated[143:108];

    always @(posedge clk) begin
        if (rst || clear) begin
            layer1 <= 144'd0;
            layer2 <= 144'd0;
            layer3 <= 144'd0;
            last_delay <= 3'd0;
        end else begin
            layer1[35:0] <= (g1 > g0) ? g1 : g0;
            layer1[71:36] <= (g1 > g0) ? g0 : g1;
            layer1[107:72] <= (g3 > g2) ? g3 : g2;
            layer1[143:108] <= (g3 > g2) ? g2 : g3;

            layer2[35:0] <= (layer1[107:72] > layer1[35:0]) ? layer1[107:72] : layer1[35:0];
            layer2[107:72] <= (layer1[107:72] > layer1[35:0]) ? layer1[35:0] : layer1[107:72];
            layer2[71:36] <= (layer1[143:108] > layer1[71:36]) ? layer1[143:108] : layer1[71:36];
            layer2[143:108] <= (layer1[143:108] > layer1[71:36]) ? layer1[71:36] : layer1[143:108];

            layer3[35:0] <= layer2[35:0];
            layer3[71:36] <= (m2 > m1) ? m2 : m1;
            layer3[107:72] <= (m2 > m1) ? m1 : m2;
            layer3[143:108] <= layer2[143:108];

            last_delay <= {last_delay[1:0], group_valid && group_last};
        end
    end

    assign m1 = layer2[71:36];
    assign m2 = layer2[107:72];
    assign l0 = layer3[35:0];
    assign l1 = layer3[71:36];
    assign l2 = layer3[107:72];
    assign l3 = layer3[143:108];

    // Insert through a chain of cells, two cells per cycle
    generate
        for (i = 0; i < K; i = i + 1) begin : g_cell
            wire [143:0] incoming;
            wire [35:0]  in0;
            wire [35:0]  in1;
            wire [35:0]  in2;
            wire [35:0]  in3;
            wire         beat0;
            wire         beat1;
            wire         beat2;
            wire         beat3;
            wire [35:0]  out0;
            wire [35:0]  out1;
            wire [35:0]  out2;
            wire [35:0]  out3;

            if (i == 0) begin : g_first
                assign incoming = {l3, l2, l1, l0};
            end else if (i % 2 == 1) begin : g_odd
                assign incoming = carry[i-1];
            end else begin : g_even
                assign incoming = pass[i/2-1];
            end

            assign in0 = incoming[35:0];
            assign in1 = incoming[71:36];
            assign in2 = incoming[107:72];
            assign in3 = incoming[143:108];

            assign beat0 = in0 > entry[i];
            assign beat1 = in1 > entry[i];
            assign beat2 = in2 > entry[i];
            assign beat3 = in3 > entry[i];

            // Keep the best of five and pass the other four on in order
            assign out0 = beat1 ? in1 : (beat0 ? entry[i] : in0);
            assign out1 = beat2 ? in2 : (beat1 ? entry[i] : in1);
            assign out2 = beat3 ? in3 : (beat2 ? entry[i] : in2);
            assign out3 = beat3 ? entry[i] : in3;

            assign carry[i] = {out3, out2, out1, out0};

            always @(posedge clk) begin
                if (rst || clear)
                    entry[i] <= 36'd0;
                else if (beat0)
                    entry[i] <= in0;
            end

            if (i % 2 == 1) begin : g_pass
                always @(posedge clk) begin
                    if (rst || clear)
                        pass[i/2] <= 144'd0;
                    else
                        pass[i/2] <= carry[i];
                end
            end

            assign entries[36*i +: 36] = entry[i];
        end
    endgenerate

    // Follow the readout's last group down the chain
    always @(posedge clk) begin
        if (rst || clear)
            token <= {(K/2){1'b0}};
        else
            token <= {token[K/2-2:0], last_delay[2]};
    end

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= token[K/2-1];
            if (clear)
                busy <= 1'b1;
            else if (token[K/2-1])
                busy <= 1'b0;
        end
    end

endmodule
