// Ambiguous track list

module acc_ambiguous_list (
    input  wire        clk,
    input  wire        rst,
    input  wire        push0_valid,
    input  wire [27:0] push0_data,
    input  wire        push1_valid,
    input  wire [27:0] push1_data,
    input  wire        event_start,
    input  wire        event_side,
    input  wire        event_done,
    input  wire [6:0]  event_count,
    input  wire        start,
    output reg  [1:0]  list_full,
    output reg         amb_valid,
    output reg         amb_last,
    output reg  [27:0] amb_data
);

    // Write queue
    reg  [28:0]    queue [0:31];
    reg  [4:0]     head;
    reg  [4:0]     tail;
    reg  [5:0]     fill;

    // List memories, driven from flops
    reg  [1:0]     ram_en;
    reg  [1:0]     ram_we;
    reg  [5:0]     ram_addr0;
    reg  [5:0]     ram_addr1;
    reg  [27:0]    ram_write_data;
    wire [27:0]    ram_read_data0;
    wire [27:0]    ram_read_data1;

    siwa_amb_ram u_ram0 (
        .clk     (clk),
        .en      (ram_en[0]),
        .wr_en   (ram_we[0]),
        .addr    (ram_addr0),
        .wr_data (ram_write_data),
        .rd_data (ram_read_data0)
    );

    siwa_amb_ram u_ram1 (
        .clk     (clk),
        .en      (ram_en[1]),
        .wr_en   (ram_we[1]),
        .addr    (ram_addr1),
        .wr_data (ram_write_data),
        .rd_data (ram_read_data1)
    );

    // Compact the pushes; the entries carry the list they belong to
    reg            side;
    wire [1:0]     pushes = {1'b0, push0_valid} + {1'b0, push1_valid};
    wire [28:0]    first = push0_valid ? {side, push0_data} : {side, push1_data};
    wire [28:0]    second = {side, push1_data};
    wire           empty = (fill == 6'd0);
    wire [28:0]    head_entry = queue[head];
    wire           write = ~empty | (pushes != 2'd0);
    wire [28:0]    write_entry = empty ? first : head_entry;
    wire [1:0]     stored = empty ? ((pushes == 2'd2) ? 2'd1 : 2'd0) : pushes;
    wire [28:0]    store0 = empty ? second : first;
    reg  [5:0]     write_addr0;
    reg  [5:0]     write_addr1;

    always @(posedge clk) begin
        if (rst) begin
            side <= 1'b0;
            head <= 5'd0;
            tail <= 5'd0;
            fill <= 6'd0;
        end else begin
            if (event_start)
                side <= event_side;
            if (~empty)
                head <= head + 5'd1;
            tail <= tail + {3'd0, stored};
            fill <= fill + {4'd0, stored} - {5'd0, ~empty};
        end
        if (stored != 2'd0)
            queue[tail] <= store0;
        if (stored == 2'd2)
            queue[tail + 5'd1] <= second;
    end

    // Read the oldest unsent list
    reg            read_pointer;
    reg            reading;
    reg            read_side;
    reg  [5:0]     read_addr;
    reg  [5:0]     read_end;
    reg  [6:0]     count0;
    reg  [6:0]     count1;
    wire           read_full = read_pointer ? list_full[1] : list_full[0];
    wire [6:0]     read_count = read_pointer ? count1 : count0;
    wire           read_go = start & ~reading;
    wire           read_done = reading & (read_addr == read_end);

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 1'b0;
            reading <= 1'b0;
            list_full <= 2'b00;
            read_addr <= 6'd0;
        end else begin
            if (read_go & read_full & (read_count != 7'd0)) begin
                reading <= 1'b1;
                read_addr <= 6'd0;
            end else if (reading) begin
                read_addr <= read_addr + 6'd1;
            end
            if (read_done) begin
                reading <= 1'b0;
                list_full[read_side] <= 1'b0;
            end
            if (read_go & read_full) begin
                read_pointer <= ~read_pointer;
                if (read_count == 7'd0)
                    list_full[read_pointer] <= 1'b0;
            end
            if (event_done)
                list_full[side] <= 1'b1;
        end
        if (read_go) begin
            read_side <= read_pointer;
            read_end <= read_count[5:0] - 6'd1;
        end
        if (event_done) begin
            if (side)
                count1 <= event_count;
            else
                count0 <= event_count;
        end
    end

    // Drive the memories: queue writes, or list reads
    wire           write_side = write_entry[28];

    always @(posedge clk) begin
        if (rst) begin
            ram_en <= 2'b00;
            ram_we <= 2'b00;
            write_addr0 <= 6'd0;
            write_addr1 <= 6'd0;
        end else begin
            ram_we[0] <= write & ~write_side;
            ram_we[1] <= write & write_side;
            ram_en[0] <= (write & ~write_side) | (reading & ~read_side);
            ram_en[1] <= (write & write_side) | (reading & read_side);
            if (event_start & ~event_side)
                write_addr0 <= 6'd0;
            else if (write & ~write_side)
                write_addr0 <= write_addr0 + 6'd1;
            if (event_start & event_side)
                write_addr1 <= 6'd0;
            else if (write & write_side)
                write_addr1 <= write_addr1 + 6'd1;
        end
        ram_addr0 <= (write & ~write_side) ? write_addr0 : read_addr;
        ram_addr1 <= (write & write_side) ? write_addr1 : read_addr;
        ram_write_data <= write_entry[27:0];
    end

    // Follow each read to the output; an empty list sends one beat with only last
    reg            issue_valid;
    reg            issue_last;
    reg            issue_side;
    reg            data_valid;
    reg            data_last;
    reg            data_side;
    reg            empty_beat;

    always @(posedge clk) begin
        if (rst) begin
            empty_beat <= 1'b0;
            issue_valid <= 1'b0;
            issue_last <= 1'b0;
            data_valid <= 1'b0;
            data_last <= 1'b0;
            amb_valid <= 1'b0;
            amb_last <= 1'b0;
        end else begin
            empty_beat <= read_go & ~(read_full & (read_count != 7'd0));
            issue_valid <= reading;
            issue_last <= read_done | empty_beat;
            data_valid <= issue_valid;
            data_last <= issue_last;
            amb_valid <= data_valid;
            amb_last <= data_last;
        end
        issue_side <= read_side;
        data_side <= issue_side;
        amb_data <= data_valid ? (data_side ? ram_read_data1 : ram_read_data0) : 28'd0;
    end

endmodule
