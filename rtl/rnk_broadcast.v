// Candidate copies and broadcast

`include "siwa_config.vh"

module rnk_broadcast (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      list_done,
    input  wire [36*`SIWA_K-1:0]     entries,
    input  wire                      event_set,
    input  wire [3:0]                cand_ready,
    input  wire                      release_valid,
    input  wire                      release_parity,
    output wire                      copy_free,
    output wire                      cand_valid,
    output wire                      cand_last,
    output wire [43:0]               cand_data,
    output wire [`SIWA_K-1:0]        valid0,
    output wire [`SIWA_K-1:0]        valid1,
    output wire [10*`SIWA_K-1:0]     bins0,
    output wire [10*`SIWA_K-1:0]     bins1,
    output reg                       set0,
    output reg                       set1
);

    localparam K = `SIWA_K;
    localparam WORDS = K / 4;
    localparam [2:0] LAST_WORD = WORDS - 1;

    reg [K-1:0]    copy_valid0;
    reg [K-1:0]    copy_valid1;
    reg [10*K-1:0] copy_bins0;
    reg [10*K-1:0] copy_bins1;
    reg [1:0]      held;
    reg [1:0]      pending;
    reg            write_parity;
    reg            send_parity;
    reg            sending;
    reg [2:0]      word;
    reg [3:0]      holdoff;

    wire [K-1:0]    list_valid;
    wire [10*K-1:0] list_bins;
    wire            send;
    wire [K-1:0]    send_valid;
    wire [10*K-1:0] send_bins;
    reg  [43:0]     word_data;

    integer c;
    integer j;
    genvar i;

    // Decode the list entries
    generate
        for (i = 0; i < K; i = i + 1) begin : g_entry
            assign list_valid[i] = |entries[36*i + 10 +: 26];
            assign list_bins[10*i +: 10] = list_valid[i] ? ~entries[36*i +: 10] : 10'd0;
        end
    endgenerate

    assign copy_free = ~held[write_parity];

    // Copy the finished list into the free parity copy
    always @(posedge clk) begin
        if (rst) begin
            write_parity <= 1'b0;
            held <= 2'b00;
            pending <= 2'b00;
            copy_valid0 <= {K{1'b0}};
            copy_valid1 <= {K{1'b0}};
            set0 <= 1'b0;
            set1 <= 1'b0;
        end else begin
            if (list_done) begin
                write_parity <= ~write_parity;
                if (write_parity) begin
                    copy_valid1 <= list_valid;
                    set1 <= event_set;
                end else begin
                    copy_valid0 <= list_valid;
                    set0 <= event_set;
                end
            end
            if (list_done && !write_parity) begin
                held[0] <= 1'b1;
                pending[0] <= 1'b1;
            end else begin
                if (release_valid && !release_parity)
                    held[0] <= 1'b0;
                if (send && word == LAST_WORD && !send_parity)
                    pending[0] <= 1'b0;
            end
            if (list_done && write_parity) begin
                held[1] <= 1'b1;
                pending[1] <= 1'b1;
            end else begin
                if (release_valid && release_parity)
                    held[1] <= 1'b0;
                if (send && word == LAST_WORD && send_parity)
                    pending[1] <= 1'b0;
            end
        end
        if (list_done && !write_parity)
            copy_bins0 <= list_bins;
        if (list_done && write_parity)
            copy_bins1 <= list_bins;
    end

    // Send four candidates a cycle once every accumulator is ready. Wait a few
    // cycles after a broadcast, because the ready level returns through registers
    // on both sides.
    assign send = sending || (pending[send_parity] && (&cand_ready) && holdoff == 4'd0);
    assign send_valid = send_parity ? copy_valid1 : copy_valid0;
    assign send_bins = send_parity ? copy_bins1 : copy_bins0;

    always @(*) begin
        word_data = 44'd0;
        for (c = 0; c < WORDS; c = c + 1) begin
            if ({29'd0, word} == c) begin
                for (j = 0; j < 4; j = j + 1)
                    word_data[11*j +: 11] = {send_valid[4*c + j], send_bins[10*(4*c + j) +: 10]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sending <= 1'b0;
            send_parity <= 1'b0;
            word <= 3'd0;
            holdoff <= 4'd0;
        end else if (!send) begin
            if (holdoff != 4'd0)
                holdoff <= holdoff - 4'd1;
        end else begin
            if (word == LAST_WORD) begin
                sending <= 1'b0;
                word <= 3'd0;
                send_parity <= ~send_parity;
                holdoff <= 4'd8;
            end else begin
                sending <= 1'b1;
                word <= word + 3'd1;
            end
        end
    end

    assign cand_valid = send;
    assign cand_last = send && word == LAST_WORD;
    assign cand_data = word_data;

    assign valid0 = copy_valid0;
    assign valid1 = copy_valid1;
    assign bins0 = copy_bins0;
    assign bins1 = copy_bins1;

endmodule
