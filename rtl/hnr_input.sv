// ----------------------------------------------------------------------------
// hnr_input.sv    Input buffer, stream parser and row completion
// ----------------------------------------------------------------------------

module hnr_input (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        port_reset,
    input  logic        core_reset,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [15:0] in_data,
    input  logic        in_sof,
    input  logic        in_eol,
    input  logic        in_pkt,

    output logic        pix_valid,
    output logic [11:0] pix_data,
    output logic        pix_first,
    output logic        pix_row_end,
    output logic        pix_end,
    input  logic        pix_take,
    input  logic        frame_done,

    output logic        cfg_valid,
    output logic        cfg_first,
    output logic        cfg_last,
    output logic [15:0] cfg_data,

    output logic        pass_valid,
    output logic [18:0] pass_word,
    input  logic        pass_grant,

    input  logic [10:0] width,
    input  logic [13:0] height
);

    localparam logic [7:0] BLOCK_ID = 8'h4E;
    localparam int         SLOTS    = 4;

    typedef struct packed {
        logic        own;
        logic        pkt;
        logic        sof;
        logic        eol;
        logic [15:0] data;
    } word_t;

    typedef enum logic [2:0] {
        BETWEEN,
        FRAME,
        OWN_PACKET,
        PASS_PACKET,
        COMPLETE,
        FRAME_END,
        WAIT_DONE
    } state_t;

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    // in_ready is set only while two slots are free, because a word can
    // still arrive in the cycle after the register falls. The word that ends
    // a frame early and the words after it wait here through the flush.
    word_t [SLOTS-1:0] slot_word;
    logic [1:0] write_slot_q;
    logic [1:0] read_slot_q;
    logic [2:0] count_q;
    logic       in_ready_q;
    logic       accept;
    logic       pop;

    assign in_ready = in_ready_q & ~port_reset & ~core_reset;
    assign accept = in_valid & in_ready;

    always_ff @(posedge clk) begin
        if (port_reset | core_reset)
            in_ready_q <= 1'b0;
        else
            in_ready_q <= count_q <= 3'd2;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_slot_q <= '0;
            read_slot_q <= '0;
            count_q <= '0;
        end else begin
            if (accept)
                write_slot_q <= write_slot_q + 1'b1;
            if (pop)
                read_slot_q <= read_slot_q + 1'b1;
            count_q <= count_q + 3'(accept) - 3'(pop);
        end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic  slot_gated_clk;
        word_t value_q;

        hnr_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    ((accept & (write_slot_q == 2'(slot))) | core_reset),
            .scan_en   (scan_en),
            .gated_clk (slot_gated_clk)
        );

        always_ff @(posedge slot_gated_clk) begin
            value_q.own <= in_data[15:8] == BLOCK_ID;
            value_q.pkt <= in_pkt;
            value_q.sof <= in_sof;
            value_q.eol <= in_eol;
            value_q.data <= in_data;
        end

        assign slot_word[slot] = value_q;
    end

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    state_t      state_q;
    state_t      state_next;
    word_t       head;
    logic        head_valid;
    logic        item_free;
    logic        pass_free;
    logic        last_column;
    logic        last_row;
    logic        take_pixel;
    logic        fill_pixel;
    logic        send_end;
    logic        send_cfg;
    logic        send_pass;
    logic        start_frame;
    logic        drop_word;

    logic        pix_valid_q;
    logic        cfg_valid_q;
    logic        pass_valid_q;
    logic [10:0] columns_left_q;
    logic [13:0] rows_left_q;
    logic        row_open_q;
    logic        discard_q;

    assign head = slot_word[read_slot_q];
    assign head_valid = count_q != '0;
    assign item_free = ~pix_valid_q | pix_take;
    assign pass_free = ~pass_valid_q | pass_grant;
    assign last_column = columns_left_q == 11'd1;
    assign last_row = rows_left_q == 14'd1;

    always_comb begin
        state_next = state_q;
        take_pixel = 1'b0;
        fill_pixel = 1'b0;
        send_end = 1'b0;
        send_cfg = 1'b0;
        send_pass = 1'b0;
        start_frame = 1'b0;
        drop_word = 1'b0;

        case (state_q)
            BETWEEN: begin
                if (head_valid & head.pkt & head.own) begin
                    send_cfg = 1'b1;
                    if (!head.eol)
                        state_next = OWN_PACKET;
                end else if (head_valid & head.pkt) begin
                    if (pass_free) begin
                        send_pass = 1'b1;
                        if (!head.eol)
                            state_next = PASS_PACKET;
                    end
                end else if (head_valid & head.sof) begin
                    // A frame waits for the last pass word to be granted, to
                    // keep the output order, and for the configuration
                    // registers to take the last packet word.
                    if (item_free & ~pass_valid_q & ~cfg_valid_q) begin
                        take_pixel = 1'b1;
                        start_frame = 1'b1;
                        state_next = head.eol ? COMPLETE : FRAME;
                    end
                end else if (head_valid) begin
                    drop_word = 1'b1;
                end
            end

            FRAME: begin
                // A packet word or in_sof ends the frame early. A partial
                // row is completed first, and the word stays at the head.
                if (head_valid & (head.pkt | head.sof)) begin
                    state_next = row_open_q ? COMPLETE : FRAME_END;
                end else if (head_valid & discard_q) begin
                    drop_word = 1'b1;
                end else if (head_valid & item_free) begin
                    take_pixel = 1'b1;
                    if (last_column)
                        state_next = last_row ? FRAME_END : FRAME;
                    else if (head.eol)
                        state_next = COMPLETE;
                end
            end

            OWN_PACKET: begin
                if (head_valid & ~head.pkt) begin
                    state_next = BETWEEN;
                end else if (head_valid) begin
                    send_cfg = 1'b1;
                    if (head.eol)
                        state_next = BETWEEN;
                end
            end

            PASS_PACKET: begin
                if (head_valid & ~head.pkt) begin
                    state_next = BETWEEN;
                end else if (head_valid & pass_free) begin
                    send_pass = 1'b1;
                    if (head.eol)
                        state_next = BETWEEN;
                end
            end

            COMPLETE: begin
                if (item_free) begin
                    fill_pixel = 1'b1;
                    if (last_column)
                        state_next = last_row ? FRAME_END : FRAME;
                end
            end

            FRAME_END: begin
                if (item_free) begin
                    send_end = 1'b1;
                    state_next = WAIT_DONE;
                end
            end

            WAIT_DONE: begin
                if (frame_done)
                    state_next = BETWEEN;
            end

            default: begin
                state_next = BETWEEN;
            end
        endcase
    end

    assign pop = take_pixel | drop_word | send_cfg | send_pass;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state_q <= BETWEEN;
            pix_valid_q <= 1'b0;
            cfg_valid_q <= 1'b0;
            pass_valid_q <= 1'b0;
        end else begin
            state_q <= state_next;
            pix_valid_q <= take_pixel | fill_pixel | send_end | (pix_valid_q & ~pix_take);
            cfg_valid_q <= send_cfg;
            pass_valid_q <= send_pass | (pass_valid_q & ~pass_grant);
        end
    end

    // ------------------------------------------------------------------------
    // Rows and columns
    // ------------------------------------------------------------------------

    logic        frame_enable;
    logic        frame_gated_clk;
    logic        row_done;
    logic [11:0] recent_q;
    logic [11:0] older_q;

    assign frame_enable = head_valid | (state_q == COMPLETE) | (state_q == FRAME_END) | core_reset;

    // Between frames the column count is 0 or a legal width, so the first
    // pixel of a frame never ends a row.
    assign row_done = (take_pixel | fill_pixel) & last_column;

    hnr_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_enable),
        .scan_en   (scan_en),
        .gated_clk (frame_gated_clk)
    );

    // The pixel and row enables take pix_take of their own cycle and are not
    // registered. Each is set only while the frame enable is.
    logic pixel_load;
    logic row_load;
    logic pixel_gated_clk;
    logic row_gated_clk;

    assign pixel_load = take_pixel | fill_pixel;
    assign row_load = start_frame | row_done;

    hnr_clock_gate u_pixel_gate (
        .clk       (clk),
        .enable    (pixel_load | core_reset),
        .scan_en   (scan_en),
        .gated_clk (pixel_gated_clk)
    );

    hnr_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (row_load | core_reset),
        .scan_en   (scan_en),
        .gated_clk (row_gated_clk)
    );

    always_ff @(posedge pixel_gated_clk) begin
        if (core_reset)
            columns_left_q <= '0;
        else if (start_frame)
            columns_left_q <= width - 1'b1;
        else if (row_done)
            columns_left_q <= width;
        else
            columns_left_q <= columns_left_q - 1'b1;
    end

    always_ff @(posedge row_gated_clk) begin
        if (core_reset)
            rows_left_q <= '0;
        else if (start_frame)
            rows_left_q <= height;
        else
            rows_left_q <= rows_left_q - 1'b1;
    end

    always_ff @(posedge frame_gated_clk) begin
        if (core_reset) begin
            row_open_q <= 1'b0;
            discard_q <= 1'b0;
        end else begin
            if (row_done)
                row_open_q <= 1'b0;
            else if (take_pixel)
                row_open_q <= 1'b1;

            if (start_frame)
                discard_q <= 1'b0;
            else if (take_pixel & row_done)
                discard_q <= ~head.eol;
            else if (drop_word & head.eol)
                discard_q <= 1'b0;
        end
    end

    // Completion repeats the sample two columns back. The first sample of a
    // row fills both registers, so column 1 repeats column 0.
    always_ff @(posedge pixel_gated_clk) begin
        if (take_pixel & ~row_open_q) begin
            recent_q <= head.data[11:0];
            older_q <= head.data[11:0];
        end else if (take_pixel) begin
            recent_q <= head.data[11:0];
            older_q <= recent_q;
        end else begin
            recent_q <= older_q;
            older_q <= recent_q;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel items
    // ------------------------------------------------------------------------

    logic [11:0] pix_data_q;
    logic        pix_first_q;
    logic        pix_row_end_q;
    logic        pix_end_q;

    always_ff @(posedge frame_gated_clk) begin
        if (core_reset) begin
            pix_first_q <= 1'b0;
            pix_row_end_q <= 1'b0;
            pix_end_q <= 1'b0;
        end else if (take_pixel | fill_pixel | send_end) begin
            pix_first_q <= start_frame;
            pix_row_end_q <= row_done;
            pix_end_q <= send_end;
        end
    end

    always_ff @(posedge pixel_gated_clk) begin
        if (take_pixel)
            pix_data_q <= head.data[11:0];
        else
            pix_data_q <= older_q;
    end

    assign pix_valid = pix_valid_q;
    assign pix_data = pix_data_q;
    assign pix_first = pix_first_q;
    assign pix_row_end = pix_row_end_q;
    assign pix_end = pix_end_q;

    // ------------------------------------------------------------------------
    // Packet words
    // ------------------------------------------------------------------------

    logic        packet_gated_clk;
    logic        cfg_first_q;
    logic        cfg_last_q;
    logic [15:0] cfg_data_q;
    logic [18:0] pass_word_q;

    hnr_clock_gate u_packet_gate (
        .clk       (clk),
        .enable    ((head_valid & (state_q != FRAME)) | core_reset),
        .scan_en   (scan_en),
        .gated_clk (packet_gated_clk)
    );

    always_ff @(posedge packet_gated_clk) begin
        if (core_reset) begin
            cfg_first_q <= 1'b0;
            cfg_last_q <= 1'b0;
        end else if (send_cfg) begin
            cfg_first_q <= state_q == BETWEEN;
            cfg_last_q <= head.eol;
        end
    end

    always_ff @(posedge packet_gated_clk) begin
        if (send_cfg)
            cfg_data_q <= head.data;
        if (send_pass)
            pass_word_q <= {head.pkt, head.sof, head.eol, head.data};
    end

    assign cfg_valid = cfg_valid_q;
    assign cfg_first = cfg_first_q;
    assign cfg_last = cfg_last_q;
    assign cfg_data = cfg_data_q;
    assign pass_valid = pass_valid_q;
    assign pass_word = pass_word_q;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The checks rest while scan_en is high, because every gated register
    // then loads on each edge, and while the reset is unknown, before its
    // first assertion in a four-state simulation.

    buffer_overflow : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        accept |-> count_q != 3'(SLOTS));

    take_without_item : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        pix_take |-> pix_valid_q);

    grant_without_word : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        pass_grant |-> pass_valid_q);

    done_outside_wait : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        frame_done |-> state_q == WAIT_DONE);

endmodule
