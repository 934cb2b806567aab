// Event alignment and set tagging

module top_event_align (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         accept,
    input  wire         set_now,
    input  wire [3:0]   word_valid,
    input  wire [3:0]   word_last,
    input  wire [7:0]   word_type,
    input  wire [147:0] word_fields,
    input  wire [31:0]  word_tag,
    output reg  [3:0]   trk_valid,
    output reg  [3:0]   trk_last,
    output reg  [3:0]   trk_header,
    output reg  [147:0] trk_data
);

    integer s;

    reg [3:0] header_word;
    reg [3:0] header;
    reg [3:0] track;
    reg [3:0] start;
    reg [3:0] known;
    reg [3:0] fresh;
    reg [3:0] header_set;
    reg [7:0] lowest_tag;
    reg [7:0] lowest_next;

    reg       first_seen;
    reg [7:0] next_tag;
    reg [3:0] synced;
    reg [3:0] in_event;
    reg       table_valid;
    reg [7:0] table_tag;
    reg       table_set;

    // Classify each stream's word
    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            header_word[s] = word_valid[s] && word_type[2*s +: 2] == 2'b01;
            header[s] = accept && header_word[s];
            track[s] = accept && word_valid[s] && word_type[2*s +: 2] == 2'b00;
            start[s] = header[s] && (synced[s] || (first_seen && word_tag[8*s +: 8] == next_tag));
            known[s] = table_valid && word_tag[8*s +: 8] == table_tag;
            fresh[s] = header[s] && !known[s];
            header_set[s] = known[s] ? table_set : set_now;
        end
    end

    // Pick the lowest stream's header tag
    // The select ignores accept and the stream state to stay short. Its value
    // is used only at an edge that takes a header, and all headers at one edge
    // belong to the same event.
    always @(*) begin
        if (header_word[0])
            lowest_tag = word_tag[7:0];
        else if (header_word[1])
            lowest_tag = word_tag[15:8];
        else if (header_word[2])
            lowest_tag = word_tag[23:16];
        else
            lowest_tag = word_tag[31:24];
    end

    always @(*) begin
        if (header_word[0])
            lowest_next = word_tag[7:0] + 8'd1;
        else if (header_word[1])
            lowest_next = word_tag[15:8] + 8'd1;
        else if (header_word[2])
            lowest_next = word_tag[23:16] + 8'd1;
        else
            lowest_next = word_tag[31:24] + 8'd1;
    end

    // Skip the first event seen after reset, since it may have started earlier
    always @(posedge clk) begin
        if (!rst_n)
            first_seen <= 1'b0;
        else if (header != 4'd0)
            first_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (!first_seen)
            next_tag <= lowest_next;
    end

    // Follow each stream's events
    always @(posedge clk) begin
        if (!rst_n) begin
            synced <= 4'd0;
            in_event <= 4'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                if (start[s]) begin
                    synced[s] <= 1'b1;
                    in_event[s] <= !word_last[s];
                end else if (track[s] && word_last[s]) begin
                    in_event[s] <= 1'b0;
                end
            end
        end
    end

    // Remember the set of the event being opened
    // One entry is enough because the headers of the next event follow every
    // header of this one. Discarded events are entered too, which keeps the
    // stream state off this path and leaves every processed event's entry intact.
    always @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
        end else if (fresh != 4'd0) begin
            table_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (fresh != 4'd0) begin
            table_tag <= lowest_tag;
            table_set <= set_now;
        end
    end

    // Pass headers and tracks of processed events
    always @(posedge clk) begin
        if (!rst_n)
            trk_valid <= 4'd0;
        else
            trk_valid <= start | (track & in_event);
    end

    // Format by bit 94 alone, which tells a header from a track among passed words
    always @(posedge clk) begin
        trk_last <= word_last;
        for (s = 0; s < 4; s = s + 1) begin
            trk_header[s] <= word_type[2*s];
            if (word_type[2*s])
                trk_data[37*s +: 37] <= {28'd0, header_set[s], word_tag[8*s +: 8]};
            else
                trk_data[37*s +: 37] <= word_fields[37*s +: 37];
        end
    end

endmodule
