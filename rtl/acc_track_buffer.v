// Track buffer and read-back control

module acc_track_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_track,
    input  wire        in_pass,
    input  wire [14:0] in_weight,
    input  wire [9:0]  in_bin,
    input  wire        in_prompt,
    input  wire [8:0]  in_index,
    input  wire        in_header,
    input  wire        in_set,
    input  wire        in_close,
    input  wire [9:0]  in_count,
    input  wire        in_parity,
    input  wire        table_loaded,
    input  wire        sums_full,
    input  wire [1:0]  list_full,
    input  wire        done,
    output reg         start,
    output reg         start_side,
    output reg         busy,
    output reg         event_set,
    output reg         rec_valid,
    output reg         rec_last,
    output reg  [7:0]  rec_word,
    output reg  [63:0] rec_data
);

    // Record: valid 31, spare 30:27, prompt 26, cut failed 25, bin 24:15, weight 14:0
    wire [31:0] record = {1'b1, 4'd0, in_prompt, ~in_pass, in_bin, in_weight};

    // Side state
    reg  [1:0]  side_full;
    reg  [9:0]  count0;
    reg  [9:0]  count1;
    reg  [1:0]  side_set;

    // Pairing register
    reg         hold_valid;
    reg  [31:0] hold_record;
    reg  [7:0]  hold_word;

    // Bank ports, driven from flops; side s bank b is instance 2s+b
    reg  [3:0]  bank_en;
    reg  [3:0]  bank_we;
    reg  [6:0]  addr0;
    reg  [6:0]  addr1;
    reg  [63:0] write_data;
    wire [255:0] bank_data;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            siwa_track_ram u_ram (
                .clk     (clk),
                .en      (bank_en[bank]),
                .wr_en   (bank_we[bank]),
                .addr    (bank < 2 ? addr0 : addr1),
                .wr_data (write_data),
                .rd_data (bank_data[64*bank+63:64*bank])
            );
        end
    endgenerate

    // Pair records into words
    wire        write_pair = in_track & in_index[0];
    wire        write_single_now = in_track & ~in_index[0] & in_close;
    wire        write_single_held = ~in_track & in_close & hold_valid;
    wire        write = write_pair | write_single_now | write_single_held;
    wire [7:0]  write_word = write_single_held ? hold_word : in_index[8:1];
    wire [63:0] write_word_data = write_pair ? {record, hold_record} : (write_single_now ? {32'd0, record} : {32'd0, hold_record});

    always @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else if (in_track & ~in_index[0] & ~in_close) begin
            hold_valid <= 1'b1;
        end else if (write | in_header) begin
            hold_valid <= 1'b0;
        end
        if (in_track & ~in_index[0]) begin
            hold_record <= record;
            hold_word <= in_index[8:1];
        end
    end

    // Read-back control
    reg         read_side;
    reg         running;
    reg  [8:0]  word;
    reg  [8:0]  last_word;
    reg         empty_event;
    wire [9:0]  side_count = read_side ? count1 : count0;
    wire        side_ready = read_side ? side_full[1] : side_full[0];
    wire        list_free = read_side ? ~list_full[1] : ~list_full[0];
    wire        go = ~running & ~busy & ~start & side_ready & table_loaded & ~sums_full & list_free;
    wire        issue_last = running & (word == last_word);
    wire [9:0]  count_plus = side_count + 10'd1;

    always @(posedge clk) begin
        if (rst) begin
            read_side <= 1'b0;
            running <= 1'b0;
            busy <= 1'b0;
            start <= 1'b0;
            word <= 9'd0;
        end else begin
            start <= go;
            if (go) begin
                running <= 1'b1;
                busy <= 1'b1;
                word <= 9'd0;
            end else if (running) begin
                word <= word + 9'd1;
            end
            if (issue_last) begin
                running <= 1'b0;
                read_side <= ~read_side;
            end
            if (done)
                busy <= 1'b0;
        end
        if (go) begin
            start_side <= read_side;
            event_set <= read_side ? side_set[1] : side_set[0];
            empty_event <= (side_count == 10'd0);
            last_word <= (side_count == 10'd0) ? 9'd0 : count_plus[9:1] - 9'd1;
        end
    end

    // Side bookkeeping
    always @(posedge clk) begin
        if (rst) begin
            side_full <= 2'b00;
            side_set <= 2'b00;
        end else begin
            if (in_close)
                side_full[in_parity] <= 1'b1;
            if (issue_last)
                side_full[read_side] <= 1'b0;
            if (in_header)
                side_set[in_parity] <= in_set;
        end
        if (in_close) begin
            if (in_parity)
                count1 <= in_count;
            else
                count0 <= in_count;
        end
    end

    // Drive the banks: writes to the filling side, reads from the other
    wire        read = running & ~empty_event;
    wire [3:0]  write_select = 4'b0001 << {in_parity, write_word[7]};
    wire [3:0]  read_select = 4'b0001 << {read_side, word[7]};

    always @(posedge clk) begin
        if (rst) begin
            bank_en <= 4'd0;
            bank_we <= 4'd0;
        end else begin
            bank_en <= (write ? write_select : 4'd0) | (read ? read_select : 4'd0);
            bank_we <= write ? write_select : 4'd0;
        end
        addr0 <= (write & ~in_parity) ? write_word[6:0] : word[6:0];
        addr1 <= (write & in_parity) ? write_word[6:0] : word[6:0];
        write_data <= write_word_data;
    end

    // Follow each read to its data
    reg         issue_valid;
    reg         issue_last_q;
    reg  [7:0]  issue_word;
    reg         issue_empty;
    reg  [3:0]  issue_select;
    reg         data_valid;
    reg         data_last;
    reg  [7:0]  data_word;
    reg         data_empty;
    reg  [3:0]  data_select;
    reg  [63:0] selected;
    integer     k;

    always @(*) begin
        selected = 64'd0;
        for (k = 0; k < 4; k = k + 1)
            selected = selected | (bank_data[64*k+:64] & {64{data_select[k]}});
    end

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            data_valid <= 1'b0;
            rec_valid <= 1'b0;
        end else begin
            issue_valid <= running;
            data_valid <= issue_valid;
            rec_valid <= data_valid;
        end
        issue_last_q <= issue_last;
        issue_word <= word[7:0];
        issue_empty <= empty_event;
        issue_select <= read_select;
        data_last <= issue_last_q;
        data_word <= issue_word;
        data_empty <= issue_empty;
        data_select <= issue_select;
        rec_last <= data_last;
        rec_word <= data_word;
        rec_data <= data_empty ? 64'd0 : selected;
    end

endmodule
