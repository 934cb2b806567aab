// Siwa-PVF top level

module siwa_pvf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bx0,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        trk0_valid,
    input  wire        trk0_last,
    input  wire [95:0] trk0_data,
    input  wire        trk1_valid,
    input  wire        trk1_last,
    input  wire [95:0] trk1_data,
    input  wire        trk2_valid,
    input  wire        trk2_last,
    input  wire [95:0] trk2_data,
    input  wire        trk3_valid,
    input  wire        trk3_last,
    input  wire [95:0] trk3_data,
    output wire        asc0_valid,
    output wire        asc0_last,
    output wire [35:0] asc0_data,
    output wire        asc1_valid,
    output wire        asc1_last,
    output wire [35:0] asc1_data,
    output wire        asc2_valid,
    output wire        asc2_last,
    output wire [35:0] asc2_data,
    output wire        asc3_valid,
    output wire        asc3_last,
    output wire [35:0] asc3_data,
    output wire        vtx_valid,
    output wire        vtx_last,
    output wire [63:0] vtx_data
);

    // Reset and accept window
    wire strip_rst_n;
    wire accept;

    // Pin registers
    wire [3:0]   word_valid;
    wire [3:0]   word_last;
    wire [7:0]   word_type;
    wire [147:0] word_fields;
    wire [15:0]  word0_low;
    wire [23:0]  word_high_tag;

    // Aligned streams and decoded configuration
    wire         set_now;
    wire [3:0]   align_valid;
    wire [3:0]   align_last;
    wire [3:0]   align_header;
    wire [147:0] align_data;
    wire         cfg_we;
    wire [7:0]   cfg_addr;
    wire [15:0]  cfg_data;
    wire         cfg_commit;
    wire         cfg_activate;

    // Accumulator 0 ports
    wire         acc0_rst_n;
    wire         acc0_trk_valid;
    wire         acc0_trk_last;
    wire         acc0_trk_header;
    wire [36:0]  acc0_trk_data;
    wire         acc0_cfg_we;
    wire [7:0]   acc0_cfg_addr;
    wire [15:0]  acc0_cfg_data;
    wire         acc0_cfg_commit;
    wire         acc0_cfg_activate;
    wire         acc0_asc_valid;
    wire         acc0_asc_last;
    wire [35:0]  acc0_asc_data;

    // Accumulator 1 ports
    wire         acc1_rst_n;
    wire         acc1_trk_valid;
    wire         acc1_trk_last;
    wire         acc1_trk_header;
    wire [36:0]  acc1_trk_data;
    wire         acc1_cfg_we;
    wire [7:0]   acc1_cfg_addr;
    wire [15:0]  acc1_cfg_data;
    wire         acc1_cfg_commit;
    wire         acc1_cfg_activate;
    wire         acc1_asc_valid;
    wire         acc1_asc_last;
    wire [35:0]  acc1_asc_data;

    // Accumulator 2 ports
    wire         acc2_rst_n;
    wire         acc2_trk_valid;
    wire         acc2_trk_last;
    wire         acc2_trk_header;
    wire [36:0]  acc2_trk_data;
    wire         acc2_cfg_we;
    wire [7:0]   acc2_cfg_addr;
    wire [15:0]  acc2_cfg_data;
    wire         acc2_cfg_commit;
    wire         acc2_cfg_activate;
    wire         acc2_asc_valid;
    wire         acc2_asc_last;
    wire [35:0]  acc2_asc_data;

    // Accumulator 3 ports
    wire         acc3_rst_n;
    wire         acc3_trk_valid;
    wire         acc3_trk_last;
    wire         acc3_trk_header;
    wire [36:0]  acc3_trk_data;
    wire         acc3_cfg_we;
    wire [7:0]   acc3_cfg_addr;
    wire [15:0]  acc3_cfg_data;
    wire         acc3_cfg_commit;
    wire         acc3_cfg_activate;
    wire         acc3_asc_valid;
    wire         acc3_asc_last;
    wire [35:0]  acc3_asc_data;

    // Ranker ports
    wire         ranker_rst_n;
    wire         ranker_cfg_we;
    wire [7:0]   ranker_cfg_addr;
    wire [15:0]  ranker_cfg_data;
    wire         ranker_cfg_commit;
    wire         ranker_cfg_activate;
    wire         ranker_vtx_valid;
    wire         ranker_vtx_last;
    wire [63:0]  ranker_vtx_data;

    // Accumulator to ranker buses, accumulator i in slice i
    wire [3:0]    hist_start;
    wire [3:0]    hist_ready;
    wire [31:0]   hist_tag;
    wire [3:0]    hist_set;
    wire [3:0]    hist_valid;
    wire [1023:0] hist_data;
    wire [3:0]    cand_ready;
    wire [3:0]    cand_valid;
    wire [3:0]    cand_last;
    wire [175:0]  cand_data;
    wire [3:0]    sum_ready;
    wire [3:0]    sum_start;
    wire [3:0]    sum_valid;
    wire [3:0]    sum_last;
    wire [231:0]  sum_data;
    wire [3:0]    amb_start;
    wire [3:0]    amb_valid;
    wire [3:0]    amb_last;
    wire [111:0]  amb_data;

    // Scan chain links
    wire [7:0] scan_acc0;
    wire [7:0] scan_acc1;
    wire [7:0] scan_ranker;
    wire [7:0] scan_acc2;

    top_reset_pipe u_reset_pipe (
        .clk       (clk),
        .pin_rst_n (rst_n),
        .rst_n     (strip_rst_n),
        .accept    (accept)
    );

    // Register the track pins
    top_stream_in #(
        .LOW_BITS (16)
    ) u_stream_in0 (
        .clk         (clk),
        .pin_valid   (trk0_valid),
        .pin_last    (trk0_last),
        .pin_data    (trk0_data),
        .word_valid  (word_valid[0]),
        .word_last   (word_last[0]),
        .word_type   (word_type[1:0]),
        .word_fields (word_fields[36:0]),
        .word_low    (word0_low)
    );

    top_stream_in #(
        .LOW_BITS (8)
    ) u_stream_in1 (
        .clk         (clk),
        .pin_valid   (trk1_valid),
        .pin_last    (trk1_last),
        .pin_data    (trk1_data),
        .word_valid  (word_valid[1]),
        .word_last   (word_last[1]),
        .word_type   (word_type[3:2]),
        .word_fields (word_fields[73:37]),
        .word_low    (word_high_tag[7:0])
    );

    top_stream_in #(
        .LOW_BITS (8)
    ) u_stream_in2 (
        .clk         (clk),
        .pin_valid   (trk2_valid),
        .pin_last    (trk2_last),
        .pin_data    (trk2_data),
        .word_valid  (word_valid[2]),
        .word_last   (word_last[2]),
        .word_type   (word_type[5:4]),
        .word_fields (word_fields[110:74]),
        .word_low    (word_high_tag[15:8])
    );

    top_stream_in #(
        .LOW_BITS (8)
    ) u_stream_in3 (
        .clk         (clk),
        .pin_valid   (trk3_valid),
        .pin_last    (trk3_last),
        .pin_data    (trk3_data),
        .word_valid  (word_valid[3]),
        .word_last   (word_last[3]),
        .word_type   (word_type[7:6]),
        .word_fields (word_fields[147:111]),
        .word_low    (word_high_tag[23:16])
    );

    // Decode configuration words and bunch zero
    top_config_decode u_config_decode (
        .clk          (clk),
        .rst_n        (strip_rst_n),
        .accept       (accept),
        .pin_bx0      (bx0),
        .word_valid   (word_valid[0]),
        .word_type    (word_type[1:0]),
        .word_end     (word_fields[36]),
        .word_addr    (word_fields[30:23]),
        .word_data    (word0_low),
        .set_now      (set_now),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .cfg_commit   (cfg_commit),
        .cfg_activate (cfg_activate)
    );

    // Align events and tag their headers
    top_event_align u_event_align (
        .clk         (clk),
        .rst_n       (strip_rst_n),
        .accept      (accept),
        .set_now     (set_now),
        .word_valid  (word_valid),
        .word_last   (word_last),
        .word_type   (word_type),
        .word_fields (word_fields),
        .word_tag    ({word_high_tag, word0_low[7:0]}),
        .trk_valid   (align_valid),
        .trk_last    (align_last),
        .trk_header  (align_header),
        .trk_data    (align_data)
    );

    // The far pair in the top row gets one more register stage each way.

    // Feed accumulator 0
    top_track_pipe #(
        .DEPTH (1)
    ) u_track_pipe0 (
        .clk        (clk),
        .rst_n      (strip_rst_n),
        .in_valid   (align_valid[0]),
        .in_last    (align_last[0]),
        .in_header  (align_header[0]),
        .in_data    (align_data[36:0]),
        .out_valid  (acc0_trk_valid),
        .out_last   (acc0_trk_last),
        .out_header (acc0_trk_header),
        .out_data   (acc0_trk_data)
    );

    top_config_pipe #(
        .DEPTH (1)
    ) u_config_pipe0 (
        .clk          (clk),
        .rst_n        (strip_rst_n),
        .in_we        (cfg_we),
        .in_addr      (cfg_addr),
        .in_data      (cfg_data),
        .in_commit    (cfg_commit),
        .in_activate  (cfg_activate),
        .out_rst_n    (acc0_rst_n),
        .out_we       (acc0_cfg_we),
        .out_addr     (acc0_cfg_addr),
        .out_data     (acc0_cfg_data),
        .out_commit   (acc0_cfg_commit),
        .out_activate (acc0_cfg_activate)
    );

    sector_acc u_acc0 (
        .clk          (clk),
        .rst_n        (acc0_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_acc0),
        .trk_valid    (acc0_trk_valid),
        .trk_last     (acc0_trk_last),
        .trk_header   (acc0_trk_header),
        .trk_data     (acc0_trk_data),
        .cfg_we       (acc0_cfg_we),
        .cfg_addr     (acc0_cfg_addr),
        .cfg_data     (acc0_cfg_data),
        .cfg_commit   (acc0_cfg_commit),
        .cfg_activate (acc0_cfg_activate),
        .asc_valid    (acc0_asc_valid),
        .asc_last     (acc0_asc_last),
        .asc_data     (acc0_asc_data),
        .hist_ready   (hist_ready[0]),
        .hist_tag     (hist_tag[7:0]),
        .hist_set     (hist_set[0]),
        .hist_start   (hist_start[0]),
        .hist_valid   (hist_valid[0]),
        .hist_data    (hist_data[255:0]),
        .cand_ready   (cand_ready[0]),
        .cand_valid   (cand_valid[0]),
        .cand_last    (cand_last[0]),
        .cand_data    (cand_data[43:0]),
        .sum_ready    (sum_ready[0]),
        .sum_start    (sum_start[0]),
        .sum_valid    (sum_valid[0]),
        .sum_last     (sum_last[0]),
        .sum_data     (sum_data[57:0]),
        .amb_start    (amb_start[0]),
        .amb_valid    (amb_valid[0]),
        .amb_last     (amb_last[0]),
        .amb_data     (amb_data[27:0])
    );

    top_output_regs #(
        .WIDTH (36),
        .DEPTH (1)
    ) u_asc_out0 (
        .clk       (clk),
        .in_valid  (acc0_asc_valid),
        .in_last   (acc0_asc_last),
        .in_data   (acc0_asc_data),
        .out_valid (asc0_valid),
        .out_last  (asc0_last),
        .out_data  (asc0_data)
    );

    // Feed accumulator 1
    top_track_pipe #(
        .DEPTH (2)
    ) u_track_pipe1 (
        .clk        (clk),
        .rst_n      (strip_rst_n),
        .in_valid   (align_valid[1]),
        .in_last    (align_last[1]),
        .in_header  (align_header[1]),
        .in_data    (align_data[73:37]),
        .out_valid  (acc1_trk_valid),
        .out_last   (acc1_trk_last),
        .out_header (acc1_trk_header),
        .out_data   (acc1_trk_data)
    );

    top_config_pipe #(
        .DEPTH (2)
    ) u_config_pipe1 (
        .clk          (clk),
        .rst_n        (strip_rst_n),
        .in_we        (cfg_we),
        .in_addr      (cfg_addr),
        .in_data      (cfg_data),
        .in_commit    (cfg_commit),
        .in_activate  (cfg_activate),
        .out_rst_n    (acc1_rst_n),
        .out_we       (acc1_cfg_we),
        .out_addr     (acc1_cfg_addr),
        .out_data     (acc1_cfg_data),
        .out_commit   (acc1_cfg_commit),
        .out_activate (acc1_cfg_activate)
    );

    sector_acc u_acc1 (
        .clk          (clk),
        .rst_n        (acc1_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_acc0),
        .scan_out     (scan_acc1),
        .trk_valid    (acc1_trk_valid),
        .trk_last     (acc1_trk_last),
        .trk_header   (acc1_trk_header),
        .trk_data     (acc1_trk_data),
        .cfg_we       (acc1_cfg_we),
        .cfg_addr     (acc1_cfg_addr),
        .cfg_data     (acc1_cfg_data),
        .cfg_commit   (acc1_cfg_commit),
        .cfg_activate (acc1_cfg_activate),
        .asc_valid    (acc1_asc_valid),
        .asc_last     (acc1_asc_last),
        .asc_data     (acc1_asc_data),
        .hist_ready   (hist_ready[1]),
        .hist_tag     (hist_tag[15:8]),
        .hist_set     (hist_set[1]),
        .hist_start   (hist_start[1]),
        .hist_valid   (hist_valid[1]),
        .hist_data    (hist_data[511:256]),
        .cand_ready   (cand_ready[1]),
        .cand_valid   (cand_valid[1]),
        .cand_last    (cand_last[1]),
        .cand_data    (cand_data[87:44]),
        .sum_ready    (sum_ready[1]),
        .sum_start    (sum_start[1]),
        .sum_valid    (sum_valid[1]),
        .sum_last     (sum_last[1]),
        .sum_data     (sum_data[115:58]),
        .amb_start    (amb_start[1]),
        .amb_valid    (amb_valid[1]),
        .amb_last     (amb_last[1]),
        .amb_data     (amb_data[55:28])
    );

    top_output_regs #(
        .WIDTH (36),
        .DEPTH (2)
    ) u_asc_out1 (
        .clk       (clk),
        .in_valid  (acc1_asc_valid),
        .in_last   (acc1_asc_last),
        .in_data   (acc1_asc_data),
        .out_valid (asc1_valid),
        .out_last  (asc1_last),
        .out_data  (asc1_data)
    );

    // Feed accumulator 2
    top_track_pipe #(
        .DEPTH (2)
    ) u_track_pipe2 (
        .clk        (clk),
        .rst_n      (strip_rst_n),
        .in_valid   (align_valid[2]),
        .in_last    (align_last[2]),
        .in_header  (align_header[2]),
        .in_data    (align_data[110:74]),
        .out_valid  (acc2_trk_valid),
        .out_last   (acc2_trk_last),
        .out_header (acc2_trk_header),
        .out_data   (acc2_trk_data)
    );

    top_config_pipe #(
        .DEPTH (2)
    ) u_config_pipe2 (
        .clk          (clk),
        .rst_n        (strip_rst_n),
        .in_we        (cfg_we),
        .in_addr      (cfg_addr),
        .in_data      (cfg_data),
        .in_commit    (cfg_commit),
        .in_activate  (cfg_activate),
        .out_rst_n    (acc2_rst_n),
        .out_we       (acc2_cfg_we),
        .out_addr     (acc2_cfg_addr),
        .out_data     (acc2_cfg_data),
        .out_commit   (acc2_cfg_commit),
        .out_activate (acc2_cfg_activate)
    );

    sector_acc u_acc2 (
        .clk          (clk),
        .rst_n        (acc2_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_ranker),
        .scan_out     (scan_acc2),
        .trk_valid    (acc2_trk_valid),
        .trk_last     (acc2_trk_last),
        .trk_header   (acc2_trk_header),
        .trk_data     (acc2_trk_data),
        .cfg_we       (acc2_cfg_we),
        .cfg_addr     (acc2_cfg_addr),
        .cfg_data     (acc2_cfg_data),
        .cfg_commit   (acc2_cfg_commit),
        .cfg_activate (acc2_cfg_activate),
        .asc_valid    (acc2_asc_valid),
        .asc_last     (acc2_asc_last),
        .asc_data     (acc2_asc_data),
        .hist_ready   (hist_ready[2]),
        .hist_tag     (hist_tag[23:16]),
        .hist_set     (hist_set[2]),
        .hist_start   (hist_start[2]),
        .hist_valid   (hist_valid[2]),
        .hist_data    (hist_data[767:512]),
        .cand_ready   (cand_ready[2]),
        .cand_valid   (cand_valid[2]),
        .cand_last    (cand_last[2]),
        .cand_data    (cand_data[131:88]),
        .sum_ready    (sum_ready[2]),
        .sum_start    (sum_start[2]),
        .sum_valid    (sum_valid[2]),
        .sum_last     (sum_last[2]),
        .sum_data     (sum_data[173:116]),
        .amb_start    (amb_start[2]),
        .amb_valid    (amb_valid[2]),
        .amb_last     (amb_last[2]),
        .amb_data     (amb_data[83:56])
    );

    top_output_regs #(
        .WIDTH (36),
        .DEPTH (2)
    ) u_asc_out2 (
        .clk       (clk),
        .in_valid  (acc2_asc_valid),
        .in_last   (acc2_asc_last),
        .in_data   (acc2_asc_data),
        .out_valid (asc2_valid),
        .out_last  (asc2_last),
        .out_data  (asc2_data)
    );

    // Feed accumulator 3
    top_track_pipe #(
        .DEPTH (1)
    ) u_track_pipe3 (
        .clk        (clk),
        .rst_n      (strip_rst_n),
        .in_valid   (align_valid[3]),
        .in_last    (align_last[3]),
        .in_header  (align_header[3]),
        .in_data    (align_data[147:111]),
        .out_valid  (acc3_trk_valid),
        .out_last   (acc3_trk_last),
        .out_header (acc3_trk_header),
        .out_data   (acc3_trk_data)
    );

    top_config_pipe #(
        .DEPTH (1)
    ) u_config_pipe3 (
        .clk          (clk),
        .rst_n        (strip_rst_n),
        .in_we        (cfg_we),
        .in_addr      (cfg_addr),
        .in_data      (cfg_data),
        .in_commit    (cfg_commit),
        .in_activate  (cfg_activate),
        .out_rst_n    (acc3_rst_n),
        .out_we       (acc3_cfg_we),
        .out_addr     (acc3_cfg_addr),
        .out_data     (acc3_cfg_data),
        .out_commit   (acc3_cfg_commit),
        .out_activate (acc3_cfg_activate)
    );

    sector_acc u_acc3 (
        .clk          (clk),
        .rst_n        (acc3_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_acc2),
        .scan_out     (scan_out),
        .trk_valid    (acc3_trk_valid),
        .trk_last     (acc3_trk_last),
        .trk_header   (acc3_trk_header),
        .trk_data     (acc3_trk_data),
        .cfg_we       (acc3_cfg_we),
        .cfg_addr     (acc3_cfg_addr),
        .cfg_data     (acc3_cfg_data),
        .cfg_commit   (acc3_cfg_commit),
        .cfg_activate (acc3_cfg_activate),
        .asc_valid    (acc3_asc_valid),
        .asc_last     (acc3_asc_last),
        .asc_data     (acc3_asc_data),
        .hist_ready   (hist_ready[3]),
        .hist_tag     (hist_tag[31:24]),
        .hist_set     (hist_set[3]),
        .hist_start   (hist_start[3]),
        .hist_valid   (hist_valid[3]),
        .hist_data    (hist_data[1023:768]),
        .cand_ready   (cand_ready[3]),
        .cand_valid   (cand_valid[3]),
        .cand_last    (cand_last[3]),
        .cand_data    (cand_data[175:132]),
        .sum_ready    (sum_ready[3]),
        .sum_start    (sum_start[3]),
        .sum_valid    (sum_valid[3]),
        .sum_last     (sum_last[3]),
        .sum_data     (sum_data[231:174]),
        .amb_start    (amb_start[3]),
        .amb_valid    (amb_valid[3]),
        .amb_last     (amb_last[3]),
        .amb_data     (amb_data[111:84])
    );

    top_output_regs #(
        .WIDTH (36),
        .DEPTH (1)
    ) u_asc_out3 (
        .clk       (clk),
        .in_valid  (acc3_asc_valid),
        .in_last   (acc3_asc_last),
        .in_data   (acc3_asc_data),
        .out_valid (asc3_valid),
        .out_last  (asc3_last),
        .out_data  (asc3_data)
    );
    // Feed the ranker
    top_config_pipe #(
        .DEPTH (1)
    ) u_config_pipe_ranker (
        .clk          (clk),
        .rst_n        (strip_rst_n),
        .in_we        (cfg_we),
        .in_addr      (cfg_addr),
        .in_data      (cfg_data),
        .in_commit    (cfg_commit),
        .in_activate  (cfg_activate),
        .out_rst_n    (ranker_rst_n),
        .out_we       (ranker_cfg_we),
        .out_addr     (ranker_cfg_addr),
        .out_data     (ranker_cfg_data),
        .out_commit   (ranker_cfg_commit),
        .out_activate (ranker_cfg_activate)
    );

    vertex_ranker u_ranker (
        .clk           (clk),
        .rst_n         (ranker_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_acc1),
        .scan_out      (scan_ranker),
        .cfg_we        (ranker_cfg_we),
        .cfg_addr      (ranker_cfg_addr),
        .cfg_data      (ranker_cfg_data),
        .cfg_commit    (ranker_cfg_commit),
        .cfg_activate  (ranker_cfg_activate),
        .hist0_start  (hist_start[0]),
        .hist0_ready  (hist_ready[0]),
        .hist0_tag    (hist_tag[7:0]),
        .hist0_set    (hist_set[0]),
        .hist0_valid  (hist_valid[0]),
        .hist0_data   (hist_data[255:0]),
        .cand0_ready  (cand_ready[0]),
        .cand0_valid  (cand_valid[0]),
        .cand0_last   (cand_last[0]),
        .cand0_data   (cand_data[43:0]),
        .sum0_ready   (sum_ready[0]),
        .sum0_start   (sum_start[0]),
        .sum0_valid   (sum_valid[0]),
        .sum0_last    (sum_last[0]),
        .sum0_data    (sum_data[57:0]),
        .amb0_start   (amb_start[0]),
        .amb0_valid   (amb_valid[0]),
        .amb0_last    (amb_last[0]),
        .amb0_data    (amb_data[27:0]),
        .hist1_start  (hist_start[1]),
        .hist1_ready  (hist_ready[1]),
        .hist1_tag    (hist_tag[15:8]),
        .hist1_set    (hist_set[1]),
        .hist1_valid  (hist_valid[1]),
        .hist1_data   (hist_data[511:256]),
        .cand1_ready  (cand_ready[1]),
        .cand1_valid  (cand_valid[1]),
        .cand1_last   (cand_last[1]),
        .cand1_data   (cand_data[87:44]),
        .sum1_ready   (sum_ready[1]),
        .sum1_start   (sum_start[1]),
        .sum1_valid   (sum_valid[1]),
        .sum1_last    (sum_last[1]),
        .sum1_data    (sum_data[115:58]),
        .amb1_start   (amb_start[1]),
        .amb1_valid   (amb_valid[1]),
        .amb1_last    (amb_last[1]),
        .amb1_data    (amb_data[55:28]),
        .hist2_start  (hist_start[2]),
        .hist2_ready  (hist_ready[2]),
        .hist2_tag    (hist_tag[23:16]),
        .hist2_set    (hist_set[2]),
        .hist2_valid  (hist_valid[2]),
        .hist2_data   (hist_data[767:512]),
        .cand2_ready  (cand_ready[2]),
        .cand2_valid  (cand_valid[2]),
        .cand2_last   (cand_last[2]),
        .cand2_data   (cand_data[131:88]),
        .sum2_ready   (sum_ready[2]),
        .sum2_start   (sum_start[2]),
        .sum2_valid   (sum_valid[2]),
        .sum2_last    (sum_last[2]),
        .sum2_data    (sum_data[173:116]),
        .amb2_start   (amb_start[2]),
        .amb2_valid   (amb_valid[2]),
        .amb2_last    (amb_last[2]),
        .amb2_data    (amb_data[83:56]),
        .hist3_start  (hist_start[3]),
        .hist3_ready  (hist_ready[3]),
        .hist3_tag    (hist_tag[31:24]),
        .hist3_set    (hist_set[3]),
        .hist3_valid  (hist_valid[3]),
        .hist3_data   (hist_data[1023:768]),
        .cand3_ready  (cand_ready[3]),
        .cand3_valid  (cand_valid[3]),
        .cand3_last   (cand_last[3]),
        .cand3_data   (cand_data[175:132]),
        .sum3_ready   (sum_ready[3]),
        .sum3_start   (sum_start[3]),
        .sum3_valid   (sum_valid[3]),
        .sum3_last    (sum_last[3]),
        .sum3_data    (sum_data[231:174]),
        .amb3_start   (amb_start[3]),
        .amb3_valid   (amb_valid[3]),
        .amb3_last    (amb_last[3]),
        .amb3_data    (amb_data[111:84]),        .vtx_valid     (ranker_vtx_valid),
        .vtx_last      (ranker_vtx_last),
        .vtx_data      (ranker_vtx_data)
    );

    top_output_regs #(
        .WIDTH (64),
        .DEPTH (1)
    ) u_vtx_out (
        .clk       (clk),
        .in_valid  (ranker_vtx_valid),
        .in_last   (ranker_vtx_last),
        .in_data   (ranker_vtx_data),
        .out_valid (vtx_valid),
        .out_last  (vtx_last),
        .out_data  (vtx_data)
    );

endmodule
