// Vertex ranker partition

`include "siwa_config.vh"

module vertex_ranker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         cfg_we,
    input  wire [7:0]   cfg_addr,
    input  wire [15:0]  cfg_data,
    input  wire         cfg_commit,
    input  wire         cfg_activate,
    output reg          hist0_start,
    input  wire         hist0_ready,
    input  wire [7:0]   hist0_tag,
    input  wire         hist0_set,
    input  wire         hist0_valid,
    input  wire [255:0] hist0_data,
    input  wire         cand0_ready,
    output reg          cand0_valid,
    output reg          cand0_last,
    output reg  [43:0]  cand0_data,
    input  wire         sum0_ready,
    output reg          sum0_start,
    input  wire         sum0_valid,
    input  wire         sum0_last,
    input  wire [57:0]  sum0_data,
    output reg          amb0_start,
    input  wire         amb0_valid,
    input  wire         amb0_last,
    input  wire [27:0]  amb0_data,
    output reg          hist1_start,
    input  wire         hist1_ready,
    input  wire [7:0]   hist1_tag,
    input  wire         hist1_set,
    input  wire         hist1_valid,
    input  wire [255:0] hist1_data,
    input  wire         cand1_ready,
    output reg          cand1_valid,
    output reg          cand1_last,
    output reg  [43:0]  cand1_data,
    input  wire         sum1_ready,
    output reg          sum1_start,
    input  wire         sum1_valid,
    input  wire         sum1_last,
    input  wire [57:0]  sum1_data,
    output reg          amb1_start,
    input  wire         amb1_valid,
    input  wire         amb1_last,
    input  wire [27:0]  amb1_data,
    output reg          hist2_start,
    input  wire         hist2_ready,
    input  wire [7:0]   hist2_tag,
    input  wire         hist2_set,
    input  wire         hist2_valid,
    input  wire [255:0] hist2_data,
    input  wire         cand2_ready,
    output reg          cand2_valid,
    output reg          cand2_last,
    output reg  [43:0]  cand2_data,
    input  wire         sum2_ready,
    output reg          sum2_start,
    input  wire         sum2_valid,
    input  wire         sum2_last,
    input  wire [57:0]  sum2_data,
    output reg          amb2_start,
    input  wire         amb2_valid,
    input  wire         amb2_last,
    input  wire [27:0]  amb2_data,
    output reg          hist3_start,
    input  wire         hist3_ready,
    input  wire [7:0]   hist3_tag,
    input  wire         hist3_set,
    input  wire         hist3_valid,
    input  wire [255:0] hist3_data,
    input  wire         cand3_ready,
    output reg          cand3_valid,
    output reg          cand3_last,
    output reg  [43:0]  cand3_data,
    input  wire         sum3_ready,
    output reg          sum3_start,
    input  wire         sum3_valid,
    input  wire         sum3_last,
    input  wire [57:0]  sum3_data,
    output reg          amb3_start,
    input  wire         amb3_valid,
    input  wire         amb3_last,
    input  wire [27:0]  amb3_data,
    output reg          vtx_valid,
    output reg          vtx_last,
    output reg  [63:0]  vtx_data
);

    localparam K = `SIWA_K;

    // Input registers
    reg          reset_pin;
    reg          cfg_we_q;
    reg  [7:0]   cfg_addr_q;
    reg  [15:0]  cfg_data_q;
    reg          cfg_commit_q;
    reg          cfg_activate_q;
    reg  [3:0]   hist_ready_q;
    reg  [31:0]  hist_tag_q;
    reg  [3:0]   hist_set_q;
    reg  [3:0]   hist_valid_q;
    reg  [1023:0] hist_data_q;
    reg  [3:0]   cand_ready_q;
    reg  [3:0]   sum_ready_q;
    reg  [3:0]   sum_valid_q;
    reg  [3:0]   sum_last_q;
    reg  [231:0] sum_data_q;
    reg  [3:0]   amb_valid_q;
    reg  [3:0]   amb_last_q;
    reg  [111:0] amb_data_q;

    wire         rst;

    wire [9:0]   min_tracks0;
    wire [9:0]   min_tracks1;
    wire [127:0] mult_weight0;
    wire [127:0] mult_weight1;

    wire         readout_start;
    wire         event_set;
    wire         group_valid;
    wire         group_last;
    wire [143:0] group;
    wire         list_busy;
    wire         list_done;
    wire [36*K-1:0] entries;

    wire         copy_free;
    wire         cand_send;
    wire         cand_send_last;
    wire [43:0]  cand_word;
    wire [K-1:0] valid0;
    wire [K-1:0] valid1;
    wire [10*K-1:0] bins0;
    wire [10*K-1:0] bins1;
    wire         set0;
    wire         set1;

    reg  [1:0]   sums_held;
    wire         gather_start;
    wire         gather_parity;
    wire         write_en;
    wire [4:0]   write_index;
    wire [25:0]  write_weight;
    wire [11:0]  write_count;
    wire [25:0]  write_prompt;
    wire         first_shift;
    wire [34:0]  first_key;
    wire [4:0]   first_index;
    wire         first_start;
    wire         first_done;
    wire         first_busy;
    wire [5*K-1:0] first_order;
    wire [K-1:0] first_valid;
    wire         ranked;
    wire         ranked_parity;
    wire [5*K-1:0] ranks0;
    wire [5*K-1:0] ranks1;

    wire         amb_start;
    reg          second_held;
    wire         second_shift;
    wire [139:0] second_key;
    wire [19:0]  second_index;
    wire         second_start;
    wire         second_parity;
    wire         second_done;
    wire         second_busy;
    wire [5*K-1:0] second_order;
    wire [K-1:0] second_valid;
    wire [26*K-1:0] weights0;
    wire [26*K-1:0] weights1;
    wire [12*K-1:0] counts0;
    wire [12*K-1:0] counts1;
    wire [26*K-1:0] prompts0;
    wire [26*K-1:0] prompts1;

    wire         out_valid;
    wire         out_last;
    wire [63:0]  out_data;
    wire         release_valid;
    wire         release_parity;

    // Scan is stitched after synthesis
    assign scan_out = 8'd0;

    // Register every input pin
    always @(posedge clk) begin
        reset_pin <= rst_n;
    end

    assign rst = ~reset_pin;

    always @(posedge clk) begin
        if (rst) begin
            cfg_we_q <= 1'b0;
            cfg_commit_q <= 1'b0;
            cfg_activate_q <= 1'b0;
            hist_ready_q <= 4'd0;
            hist_valid_q <= 4'd0;
            cand_ready_q <= 4'd0;
            sum_ready_q <= 4'd0;
            sum_valid_q <= 4'd0;
            sum_last_q <= 4'd0;
            amb_valid_q <= 4'd0;
            amb_last_q <= 4'd0;
        end else begin
            cfg_we_q <= cfg_we;
            cfg_commit_q <= cfg_commit;
            cfg_activate_q <= cfg_activate;
            hist_ready_q <= {hist3_ready, hist2_ready, hist1_ready, hist0_ready};
            hist_valid_q <= {hist3_valid, hist2_valid, hist1_valid, hist0_valid};
            cand_ready_q <= {cand3_ready, cand2_ready, cand1_ready, cand0_ready};
            sum_ready_q <= {sum3_ready, sum2_ready, sum1_ready, sum0_ready};
            sum_valid_q <= {sum3_valid, sum2_valid, sum1_valid, sum0_valid};
            sum_last_q <= {sum3_last, sum2_last, sum1_last, sum0_last};
            amb_valid_q <= {amb3_valid, amb2_valid, amb1_valid, amb0_valid};
            amb_last_q <= {amb3_last, amb2_last, amb1_last, amb0_last};
        end
        cfg_addr_q <= cfg_addr;
        cfg_data_q <= cfg_data;
        hist_tag_q <= {hist3_tag, hist2_tag, hist1_tag, hist0_tag};
        hist_set_q <= {hist3_set, hist2_set, hist1_set, hist0_set};
        hist_data_q <= {hist3_data, hist2_data, hist1_data, hist0_data};
        sum_data_q <= {sum3_data, sum2_data, sum1_data, sum0_data};
        amb_data_q <= {amb3_data, amb2_data, amb1_data, amb0_data};
    end

    // Settings
    rnk_settings u_settings (
        .clk          (clk),
        .rst          (rst),
        .cfg_we       (cfg_we_q),
        .cfg_addr     (cfg_addr_q),
        .cfg_data     (cfg_data_q),
        .cfg_commit   (cfg_commit_q),
        .cfg_activate (cfg_activate_q),
        .min_tracks0  (min_tracks0),
        .min_tracks1  (min_tracks1),
        .mult_weight0 (mult_weight0),
        .mult_weight1 (mult_weight1)
    );

    // Readout and peak list
    rnk_bin_summer u_bin_summer (
        .clk         (clk),
        .rst         (rst),
        .permit      (!list_busy && copy_free),
        .ready       (hist_ready_q),
        .tags        (hist_tag_q),
        .sets        (hist_set_q),
        .min_tracks0 (min_tracks0),
        .min_tracks1 (min_tracks1),
        .start       (readout_start),
        .event_set   (event_set),
        .hist_valid  (&hist_valid_q),
        .hist_data   (hist_data_q),
        .group_valid (group_valid),
        .group_last  (group_last),
        .group       (group)
    );

    rnk_peak_list u_peak_list (
        .clk         (clk),
        .rst         (rst),
        .clear       (readout_start),
        .group_valid (group_valid),
        .group_last  (group_last),
        .group       (group),
        .busy        (list_busy),
        .done        (list_done),
        .entries     (entries)
    );

    // Candidate copies and broadcast
    rnk_broadcast u_broadcast (
        .clk            (clk),
        .rst            (rst),
        .list_done      (list_done),
        .entries        (entries),
        .event_set      (event_set),
        .cand_ready     (cand_ready_q),
        .release_valid  (release_valid),
        .release_parity (release_parity),
        .copy_free      (copy_free),
        .cand_valid     (cand_send),
        .cand_last      (cand_send_last),
        .cand_data      (cand_word),
        .valid0         (valid0),
        .valid1         (valid1),
        .bins0          (bins0),
        .bins1          (bins1),
        .set0           (set0),
        .set1           (set1)
    );

    // Gather and first sort
    rnk_gather u_gather (
        .clk           (clk),
        .rst           (rst),
        .sum_ready     (sum_ready_q),
        .sum_valid     (&sum_valid_q),
        .sum_last      (&sum_last_q),
        .sum_data      (sum_data_q),
        .sums_held     (sums_held),
        .valid0        (valid0),
        .valid1        (valid1),
        .set0          (set0),
        .set1          (set1),
        .mult_weight0  (mult_weight0),
        .mult_weight1  (mult_weight1),
        .start         (gather_start),
        .parity        (gather_parity),
        .write_en      (write_en),
        .write_index   (write_index),
        .write_weight  (write_weight),
        .write_count   (write_count),
        .write_prompt  (write_prompt),
        .shift_en      (first_shift),
        .shift_key     (first_key),
        .shift_index   (first_index),
        .sort_start    (first_start),
        .sort_done     (first_done),
        .order         (first_order),
        .ranked        (ranked),
        .ranked_parity (ranked_parity),
        .ranks0        (ranks0),
        .ranks1        (ranks1)
    );

    rnk_sorter #(
        .LANES (1)
    ) u_first_sort (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .shift_en    (first_shift),
        .shift_key   (first_key),
        .shift_index (first_index),
        .start       (first_start),
        .done        (first_done),
        .busy        (first_busy),
        .order       (first_order),
        .order_valid (first_valid)
    );

    // Hold each parity's sums from its gather to its last vertex word
    always @(posedge clk) begin
        if (rst) begin
            sums_held <= 2'b00;
        end else begin
            if (gather_start && !gather_parity)
                sums_held[0] <= 1'b1;
            else if (release_valid && !release_parity)
                sums_held[0] <= 1'b0;
            if (gather_start && gather_parity)
                sums_held[1] <= 1'b1;
            else if (release_valid && release_parity)
                sums_held[1] <= 1'b0;
        end
    end

    // Reassignment and second sort
    rnk_reassign u_reassign (
        .clk           (clk),
        .rst           (rst),
        .ranked        (ranked),
        .ranked_parity (ranked_parity),
        .ranks0        (ranks0),
        .ranks1        (ranks1),
        .start         (amb_start),
        .amb_valid     (amb_valid_q),
        .amb_last      (amb_last_q),
        .amb_data      (amb_data_q),
        .write_en      (write_en),
        .write_parity  (gather_parity),
        .write_index   (write_index),
        .write_weight  (write_weight),
        .write_count   (write_count),
        .write_prompt  (write_prompt),
        .valid0        (valid0),
        .valid1        (valid1),
        .set0          (set0),
        .set1          (set1),
        .mult_weight0  (mult_weight0),
        .mult_weight1  (mult_weight1),
        .sort_free     (!second_busy && !second_held),
        .shift_en      (second_shift),
        .shift_key     (second_key),
        .shift_index   (second_index),
        .sort_start    (second_start),
        .sort_parity   (second_parity),
        .weights0      (weights0),
        .weights1      (weights1),
        .counts0       (counts0),
        .counts1       (counts1),
        .prompts0      (prompts0),
        .prompts1      (prompts1)
    );

    rnk_sorter #(
        .LANES (4)
    ) u_second_sort (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .shift_en    (second_shift),
        .shift_key   (second_key),
        .shift_index (second_index),
        .start       (second_start),
        .done        (second_done),
        .busy        (second_busy),
        .order       (second_order),
        .order_valid (second_valid)
    );

    // Keep the second sort's order until the output has read it
    always @(posedge clk) begin
        if (rst)
            second_held <= 1'b0;
        else if (second_start)
            second_held <= 1'b1;
        else if (release_valid)
            second_held <= 1'b0;
    end

    rnk_output u_output (
        .clk            (clk),
        .rst            (rst),
        .sort_done      (second_done),
        .sort_parity    (second_parity),
        .order          (second_order),
        .order_valid    (second_valid),
        .weights0       (weights0),
        .weights1       (weights1),
        .counts0        (counts0),
        .counts1        (counts1),
        .prompts0       (prompts0),
        .prompts1       (prompts1),
        .bins0          (bins0),
        .bins1          (bins1),
        .vtx_valid      (out_valid),
        .vtx_last       (out_last),
        .vtx_data       (out_data),
        .release_valid  (release_valid),
        .release_parity (release_parity)
    );

    // Register every output pin
    always @(posedge clk) begin
        if (rst) begin
            hist0_start <= 1'b0;
            hist1_start <= 1'b0;
            hist2_start <= 1'b0;
            hist3_start <= 1'b0;
            cand0_valid <= 1'b0;
            cand1_valid <= 1'b0;
            cand2_valid <= 1'b0;
            cand3_valid <= 1'b0;
            cand0_last <= 1'b0;
            cand1_last <= 1'b0;
            cand2_last <= 1'b0;
            cand3_last <= 1'b0;
            sum0_start <= 1'b0;
            sum1_start <= 1'b0;
            sum2_start <= 1'b0;
            sum3_start <= 1'b0;
            amb0_start <= 1'b0;
            amb1_start <= 1'b0;
            amb2_start <= 1'b0;
            amb3_start <= 1'b0;
            vtx_valid <= 1'b0;
            vtx_last <= 1'b0;
        end else begin
            hist0_start <= readout_start;
            hist1_start <= readout_start;
            hist2_start <= readout_start;
            hist3_start <= readout_start;
            cand0_valid <= cand_send;
            cand1_valid <= cand_send;
            cand2_valid <= cand_send;
            cand3_valid <= cand_send;
            cand0_last <= cand_send_last;
            cand1_last <= cand_send_last;
            cand2_last <= cand_send_last;
            cand3_last <= cand_send_last;
            sum0_start <= gather_start;
            sum1_start <= gather_start;
            sum2_start <= gather_start;
            sum3_start <= gather_start;
            amb0_start <= amb_start;
            amb1_start <= amb_start;
            amb2_start <= amb_start;
            amb3_start <= amb_start;
            vtx_valid <= out_valid;
            vtx_last <= out_last;
        end
        cand0_data <= cand_word;
        cand1_data <= cand_word;
        cand2_data <= cand_word;
        cand3_data <= cand_word;
        vtx_data <= out_data;
    end

endmodule
