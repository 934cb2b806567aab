// Sector accumulator partition

`include "siwa_config.vh"

module sector_acc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         trk_valid,
    input  wire         trk_last,
    input  wire         trk_header,
    input  wire [36:0]  trk_data,
    input  wire         cfg_we,
    input  wire [7:0]   cfg_addr,
    input  wire [15:0]  cfg_data,
    input  wire         cfg_commit,
    input  wire         cfg_activate,
    output reg          asc_valid,
    output reg          asc_last,
    output reg  [35:0]  asc_data,
    output wire         hist_ready,
    output wire [7:0]   hist_tag,
    output wire         hist_set,
    input  wire         hist_start,
    output wire         hist_valid,
    output wire [255:0] hist_data,
    output wire         cand_ready,
    input  wire         cand_valid,
    input  wire         cand_last,
    input  wire [43:0]  cand_data,
    output reg          sum_ready,
    input  wire         sum_start,
    output wire         sum_valid,
    output wire         sum_last,
    output wire [57:0]  sum_data,
    input  wire         amb_start,
    output wire         amb_valid,
    output wire         amb_last,
    output wire [27:0]  amb_data
);

    localparam K = `SIWA_K;

    // Scan is stitched after synthesis
    assign scan_out = 8'd0;

    // Input registers
    reg         rst_q;
    reg         gate_rst_q;
    reg         trk_valid_q;
    reg         trk_last_q;
    reg         trk_header_q;
    reg  [36:0] trk_data_q;
    reg         cfg_we_q;
    reg  [7:0]  cfg_addr_q;
    reg  [15:0] cfg_data_q;
    reg         cfg_commit_q;
    reg         cfg_activate_q;
    reg         hist_start_q;
    reg         cand_valid_q;
    reg         cand_last_q;
    reg  [43:0] cand_data_q;
    reg         sum_start_q;
    reg         amb_start_q;
    wire        rst = ~rst_q;

    // Give the clock gate enable its own reset flop, off the reset tree. It is held low
    // for one extra cycle so that synthesis does not merge it with rst_q.
    always @(posedge clk) begin
        rst_q <= rst_n;
        gate_rst_q <= rst_n & rst_q;
    end

    always @(posedge clk) begin
        if (rst) begin
            trk_valid_q <= 1'b0;
            cfg_we_q <= 1'b0;
            cfg_commit_q <= 1'b0;
            cfg_activate_q <= 1'b0;
            hist_start_q <= 1'b0;
            cand_valid_q <= 1'b0;
            sum_start_q <= 1'b0;
            amb_start_q <= 1'b0;
        end else begin
            trk_valid_q <= trk_valid;
            cfg_we_q <= cfg_we;
            cfg_commit_q <= cfg_commit;
            cfg_activate_q <= cfg_activate;
            hist_start_q <= hist_start;
            cand_valid_q <= cand_valid;
            sum_start_q <= sum_start;
            amb_start_q <= amb_start;
        end
        trk_last_q <= trk_last;
        trk_header_q <= trk_header;
        trk_data_q <= trk_data;
        cfg_addr_q <= cfg_addr;
        cfg_data_q <= cfg_data;
        cand_last_q <= cand_last;
        cand_data_q <= cand_data;
    end

    // Settings
    wire [27:0] active0;
    wire [27:0] active1;

    acc_settings u_settings (
        .clk          (clk),
        .rst          (rst),
        .cfg_we       (cfg_we_q),
        .cfg_addr     (cfg_addr_q),
        .cfg_data     (cfg_data_q),
        .cfg_commit   (cfg_commit_q),
        .cfg_activate (cfg_activate_q),
        .active0      (active0),
        .active1      (active1)
    );

    // Weight and bin
    wire        clearing;
    wire        w_track;
    wire        w_pass;
    wire [14:0] w_weight;
    wire [9:0]  w_bin;
    wire        w_prompt;
    wire [8:0]  w_index;
    wire        w_header;
    wire [7:0]  w_tag;
    wire        w_set;
    wire        w_close;
    wire [9:0]  w_count;
    wire        w_parity;

    acc_weight u_weight (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (trk_valid_q & ~clearing),
        .in_last    (trk_last_q),
        .in_header  (trk_header_q),
        .in_data    (trk_data_q),
        .active0    (active0),
        .active1    (active1),
        .out_track  (w_track),
        .out_pass   (w_pass),
        .out_weight (w_weight),
        .out_bin    (w_bin),
        .out_prompt (w_prompt),
        .out_index  (w_index),
        .out_header (w_header),
        .out_tag    (w_tag),
        .out_set    (w_set),
        .out_close  (w_close),
        .out_count  (w_count),
        .out_parity (w_parity)
    );

    // Histogram
    acc_histogram u_histogram (
        .clk        (clk),
        .rst        (rst),
        .in_track   (w_track),
        .in_pass    (w_pass),
        .in_weight  (w_weight),
        .in_bin     (w_bin),
        .in_header  (w_header),
        .in_tag     (w_tag),
        .in_set     (w_set),
        .in_close   (w_close),
        .in_parity  (w_parity),
        .start      (hist_start_q),
        .clearing   (clearing),
        .hist_ready (hist_ready),
        .hist_tag   (hist_tag),
        .hist_set   (hist_set),
        .hist_valid (hist_valid),
        .hist_data  (hist_data)
    );

    // Candidate table
    wire               table_loaded;
    wire               table_free;
    wire [K-1:0]       table_valid;
    wire [10*K-1:0]    table_bin;

    acc_candidate_table u_candidates (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (cand_valid_q),
        .in_last    (cand_last_q),
        .in_data    (cand_data_q),
        .table_free (table_free),
        .loaded     (table_loaded),
        .cand_ready (cand_ready),
        .cand_valid (table_valid),
        .cand_bin   (table_bin)
    );

    // Track buffer and read-back control
    reg         sums_full;
    wire [1:0]  list_full;
    wire        assoc_done;
    wire        event_start;
    wire        event_side;
    wire        assoc_busy;
    wire        event_set;
    wire        rec_valid;
    wire        rec_last;
    wire [7:0]  rec_word;
    wire [63:0] rec_data;

    acc_track_buffer u_track_buffer (
        .clk          (clk),
        .rst          (rst),
        .in_track     (w_track),
        .in_pass      (w_pass),
        .in_weight    (w_weight),
        .in_bin       (w_bin),
        .in_prompt    (w_prompt),
        .in_index     (w_index),
        .in_header    (w_header),
        .in_set       (w_set),
        .in_close     (w_close),
        .in_count     (w_count),
        .in_parity    (w_parity),
        .table_loaded (table_loaded),
        .sums_full    (sums_full),
        .list_full    (list_full),
        .done         (assoc_done),
        .start        (event_start),
        .start_side   (event_side),
        .busy         (assoc_busy),
        .event_set    (event_set),
        .rec_valid    (rec_valid),
        .rec_last     (rec_last),
        .rec_word     (rec_word),
        .rec_data     (rec_data)
    );

    // Association, on its own gated clock
    wire              assoc_clk;
    wire [5:0]        window = event_set ? active1[27:22] : active0[27:22];
    wire [6:0]        amb_count;
    wire              x_asc_valid;
    wire              x_asc_last;
    wire [35:0]       x_asc_data;
    wire              push0_valid;
    wire [27:0]       push0_data;
    wire              push1_valid;
    wire [27:0]       push1_data;
    wire [58*K-1:0]   sums;

    siwa_clock_gate u_assoc_gate (
        .clk         (clk),
        .enable      (~gate_rst_q | assoc_busy | event_start),
        .test_enable (scan_en),
        .gated_clk   (assoc_clk)
    );

    acc_association u_association (
        .clk         (assoc_clk),
        .rst         (rst),
        .start       (event_start),
        .window      (window),
        .rec_valid   (rec_valid),
        .rec_last    (rec_last),
        .rec_word    (rec_word),
        .rec_data    (rec_data),
        .cand_valid  (table_valid),
        .cand_bin    (table_bin),
        .table_free  (table_free),
        .done        (assoc_done),
        .amb_count   (amb_count),
        .asc_valid   (x_asc_valid),
        .asc_last    (x_asc_last),
        .asc_data    (x_asc_data),
        .push0_valid (push0_valid),
        .push0_data  (push0_data),
        .push1_valid (push1_valid),
        .push1_data  (push1_data),
        .sums        (sums)
    );

    // Association words
    always @(posedge clk) begin
        if (rst) begin
            asc_valid <= 1'b0;
            asc_last <= 1'b0;
        end else begin
            asc_valid <= x_asc_valid;
            asc_last <= x_asc_last;
        end
        asc_data <= x_asc_valid ? x_asc_data : 36'd0;
    end

    // Candidate sums
    wire        sums_finished;
    reg         sums_sending;

    acc_sum_readout u_sum_readout (
        .clk       (clk),
        .rst       (rst),
        .start     (sum_start_q),
        .sums      (sums),
        .finished  (sums_finished),
        .sum_valid (sum_valid),
        .sum_last  (sum_last),
        .sum_data  (sum_data)
    );

    always @(posedge clk) begin
        if (rst) begin
            sums_full <= 1'b0;
            sums_sending <= 1'b0;
            sum_ready <= 1'b0;
        end else begin
            if (assoc_done)
                sums_full <= 1'b1;
            else if (sums_finished & sums_sending)
                sums_full <= 1'b0;
            if (sum_start_q & sums_full)
                sums_sending <= 1'b1;
            else if (sums_finished)
                sums_sending <= 1'b0;
            sum_ready <= sums_full & ~sums_sending & ~sum_start_q;
        end
    end

    // Ambiguous lists
    acc_ambiguous_list u_ambiguous_list (
        .clk         (clk),
        .rst         (rst),
        .push0_valid (push0_valid),
        .push0_data  (push0_data),
        .push1_valid (push1_valid),
        .push1_data  (push1_data),
        .event_start (event_start),
        .event_side  (event_side),
        .event_done  (assoc_done),
        .event_count (amb_count),
        .start       (amb_start_q),
        .list_full   (list_full),
        .amb_valid   (amb_valid),
        .amb_last    (amb_last),
        .amb_data    (amb_data)
    );

endmodule
