// Track histogram, two sets of four banks

module acc_histogram (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_track,
    input  wire         in_pass,
    input  wire [14:0]  in_weight,
    input  wire [9:0]   in_bin,
    input  wire         in_header,
    input  wire [7:0]   in_tag,
    input  wire         in_set,
    input  wire         in_close,
    input  wire         in_parity,
    input  wire         start,
    output wire         clearing,
    output reg          hist_ready,
    output reg  [7:0]   hist_tag,
    output reg          hist_set,
    output reg          hist_valid,
    output reg  [255:0] hist_data
);

    // Per-set event state
    reg  [1:0]  full;
    reg  [7:0]  tag0;
    reg  [7:0]  tag1;
    reg  [1:0]  settings_set;
    reg         read_pointer;

    // Clear and readout control
    reg         clear_run;
    reg         read_run;
    reg         read_set;
    reg  [6:0]  sweep;

    // Bank ports, driven from flops
    reg  [7:0]  rd_en;
    reg  [6:0]  rd_addr0;
    reg  [6:0]  rd_addr1;
    reg  [7:0]  wr_en;
    reg  [6:0]  wr_addr0;
    reg  [6:0]  wr_addr1;
    reg  [63:0] wr_data0;
    reg  [63:0] wr_data1;
    wire [511:0] rd_data;

    // Update pipeline: address stage
    reg         u1_valid;
    reg  [9:0]  u1_word;
    reg         u1_odd;
    reg  [14:0] u1_weight;
    reg         u1_close;
    reg         u1_parity;

    // Update pipeline: memory stage
    reg         um_valid;
    reg  [9:0]  um_word;
    reg         um_odd;
    reg  [14:0] um_weight;
    reg         um_close;
    reg         um_parity;
    reg  [7:0]  um_select;

    // Update pipeline: add stage
    reg         u2_valid;
    reg  [9:0]  u2_word;
    reg  [63:0] u2_old;
    reg  [3:0]  u2_source;
    reg  [23:0] u2_add_low;
    reg  [23:0] u2_add_high;
    reg         u2_inc_low;
    reg         u2_inc_high;
    reg         u2_close;
    reg         u2_parity;

    // Update pipeline: result and forwarding stages
    reg         u3_valid;
    reg  [9:0]  u3_word;
    reg  [63:0] u3_data;
    reg         u3_close;
    reg         u3_parity;
    reg         u4_valid;
    reg  [9:0]  u4_word;
    reg  [63:0] u4_data;
    reg         u4_close;
    reg         u4_parity;
    reg  [63:0] u5_data;

    wire        update = in_track & in_pass;
    wire        track_set = in_parity;
    wire        read_go = start & ~read_run & ~clear_run & (read_pointer ? full[1] : full[0]);
    wire        sweep_end = (sweep == 7'd127);
    wire [9:0]  in_word = {track_set, in_bin[9:1]};

    assign clearing = clear_run;

    // Banks: set s bank k is instance 4s+k
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            siwa_hist_ram u_ram (
                .clk     (clk),
                .rd_en   (rd_en[bank]),
                .rd_addr (bank < 4 ? rd_addr0 : rd_addr1),
                .rd_data (rd_data[64*bank+63:64*bank]),
                .wr_en   (wr_en[bank]),
                .wr_addr (bank < 4 ? wr_addr0 : wr_addr1),
                .wr_data (bank < 4 ? wr_data0 : wr_data1)
            );
        end
    endgenerate

    // Record tag and settings set at the header
    always @(posedge clk) begin
        if (in_header) begin
            if (in_parity)
                tag1 <= in_tag;
            else
                tag0 <= in_tag;
        end
        if (rst)
            settings_set <= 2'b00;
        else if (in_header)
            settings_set[in_parity] <= in_set;
    end

    // Clear after reset, then read out on request
    always @(posedge clk) begin
        if (rst) begin
            clear_run <= 1'b1;
            read_run <= 1'b0;
            read_set <= 1'b0;
            sweep <= 7'd0;
            read_pointer <= 1'b0;
        end else begin
            if (clear_run | read_run)
                sweep <= sweep + 7'd1;
            if ((clear_run | read_run) & sweep_end) begin
                clear_run <= 1'b0;
                read_run <= 1'b0;
            end
            if (read_go) begin
                read_run <= 1'b1;
                read_set <= read_pointer;
                read_pointer <= ~read_pointer;
                sweep <= 7'd0;
            end
        end
    end

    // Mark a set full once its last write has been issued
    always @(posedge clk) begin
        if (rst) begin
            full <= 2'b00;
        end else begin
            if (u4_close)
                full[u4_parity] <= 1'b1;
            if (read_go)
                full[read_pointer] <= 1'b0;
        end
    end

    // Drive the read ports
    always @(posedge clk) begin
        if (rst) begin
            rd_en <= 8'd0;
        end else begin
            rd_en[3:0] <= (update & ~track_set) ? (4'b0001 << in_bin[2:1]) : {4{read_go & ~read_pointer}} | {4{read_run & ~read_set & ~sweep_end}};
            rd_en[7:4] <= (update & track_set) ? (4'b0001 << in_bin[2:1]) : {4{read_go & read_pointer}} | {4{read_run & read_set & ~sweep_end}};
        end
        rd_addr0 <= (update & ~track_set) ? in_bin[9:3] : (read_go ? 7'd0 : sweep + 7'd1);
        rd_addr1 <= (update & track_set) ? in_bin[9:3] : (read_go ? 7'd0 : sweep + 7'd1);
    end

    // Address stage
    always @(posedge clk) begin
        if (rst) begin
            u1_valid <= 1'b0;
            u1_close <= 1'b0;
        end else begin
            u1_valid <= update;
            u1_close <= in_close;
        end
        u1_word <= in_word;
        u1_odd <= in_bin[0];
        u1_weight <= in_weight;
        u1_parity <= in_parity;
    end

    // Memory stage: pick the forwarding source for the word
    wire        match1 = um_valid & u2_valid & (um_word == u2_word);
    wire        match2 = um_valid & u3_valid & (um_word == u3_word);
    wire        match3 = um_valid & u4_valid & (um_word == u4_word);
    reg  [63:0] bank_data;
    integer     k;

    always @(*) begin
        bank_data = 64'd0;
        for (k = 0; k < 8; k = k + 1)
            bank_data = bank_data | (rd_data[64*k+:64] & {64{um_select[k]}});
    end

    always @(posedge clk) begin
        if (rst) begin
            um_valid <= 1'b0;
            um_close <= 1'b0;
            u2_valid <= 1'b0;
            u2_close <= 1'b0;
        end else begin
            um_valid <= u1_valid;
            um_close <= u1_close;
            u2_valid <= um_valid;
            u2_close <= um_close;
        end
        um_word <= u1_word;
        um_odd <= u1_odd;
        um_weight <= u1_weight;
        um_parity <= u1_parity;
        um_select <= 8'b00000001 << {u1_word[9], u1_word[1:0]};
        u2_word <= um_word;
        u2_old <= bank_data;
        u2_source[1] <= match1;
        u2_source[2] <= match2 & ~match1;
        u2_source[3] <= match3 & ~match1 & ~match2;
        u2_source[0] <= ~match1 & ~match2 & ~match3;
        u2_add_low <= um_odd ? 24'd0 : {9'd0, um_weight};
        u2_add_high <= um_odd ? {9'd0, um_weight} : 24'd0;
        u2_inc_low <= ~um_odd;
        u2_inc_high <= um_odd;
        u2_parity <= um_parity;
    end

    // Add stage: the select, add and saturate loop closes in one cycle
    wire [63:0] base = (u2_old & {64{u2_source[0]}}) | (u3_data & {64{u2_source[1]}}) | (u4_data & {64{u2_source[2]}}) | (u5_data & {64{u2_source[3]}});
    wire [23:0] sum_low = base[23:0] + u2_add_low;
    wire [23:0] sum_high = base[55:32] + u2_add_high;
    wire [7:0]  count_low = (u2_inc_low & ~(&base[31:24])) ? base[31:24] + 8'd1 : base[31:24];
    wire [7:0]  count_high = (u2_inc_high & ~(&base[63:56])) ? base[63:56] + 8'd1 : base[63:56];
    wire [63:0] result = {count_high, sum_high, count_low, sum_low};

    always @(posedge clk) begin
        if (rst) begin
            u3_valid <= 1'b0;
            u3_close <= 1'b0;
            u4_valid <= 1'b0;
            u4_close <= 1'b0;
        end else begin
            u3_valid <= u2_valid;
            u3_close <= u2_close;
            u4_valid <= u3_valid;
            u4_close <= u3_close;
        end
        u3_word <= u2_word;
        u3_data <= result;
        u3_parity <= u2_parity;
        u4_word <= u3_word;
        u4_data <= u3_data;
        u4_parity <= u3_parity;
        u5_data <= u4_data;
    end

    // Drive the write ports: update, or zero behind the clear and readout
    wire        zero0 = clear_run | (read_run & ~read_set);
    wire        zero1 = clear_run | (read_run & read_set);
    wire        write0 = u2_valid & ~u2_word[9];
    wire        write1 = u2_valid & u2_word[9];

    always @(posedge clk) begin
        if (rst) begin
            wr_en <= 8'd0;
        end else begin
            wr_en[3:0] <= write0 ? (4'b0001 << u2_word[1:0]) : {4{zero0}};
            wr_en[7:4] <= write1 ? (4'b0001 << u2_word[1:0]) : {4{zero1}};
        end
        wr_addr0 <= write0 ? u2_word[8:2] : sweep;
        wr_addr1 <= write1 ? u2_word[8:2] : sweep;
        wr_data0 <= write0 ? result : 64'd0;
        wr_data1 <= write1 ? result : 64'd0;
    end

    // Readout words and ready state
    reg         out_run;
    reg         out_set;
    reg         data_run;
    reg         data_set;

    always @(posedge clk) begin
        if (rst) begin
            out_run <= 1'b0;
            data_run <= 1'b0;
            hist_valid <= 1'b0;
            hist_ready <= 1'b0;
        end else begin
            out_run <= read_go | (read_run & ~sweep_end);
            data_run <= out_run;
            hist_valid <= data_run;
            hist_ready <= (read_pointer ? full[1] : full[0]) & ~read_go;
        end
        out_set <= read_go ? read_pointer : read_set;
        data_set <= out_set;
        hist_data <= data_set ? rd_data[511:256] : rd_data[255:0];
        hist_tag <= read_pointer ? tag1 : tag0;
        hist_set <= read_pointer ? settings_set[1] : settings_set[0];
    end

endmodule
