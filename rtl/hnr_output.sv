// ----------------------------------------------------------------------------
// hnr_output.sv    Output buffer, credits and packet pass-through
// ----------------------------------------------------------------------------

module hnr_output #(
    parameter int DEPTH = hnr_pkg::OUTPUT_DEPTH
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        port_reset,
    input  logic        core_reset,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [15:0] out_data,
    output logic        out_sof,
    output logic        out_eol,
    output logic        out_pkt,

    input  logic        pix_write,
    input  logic [15:0] pix_data,
    input  logic        pix_sof,
    input  logic        pix_eol,
    input  logic        pix_last,

    input  logic        pass_valid,
    input  logic [18:0] pass_word,
    output logic        pass_grant,

    output logic        credit_ok,
    input  logic        credit_take,
    output logic        frame_drained
);

    // The output register is full whenever the store holds a word, so a
    // store of DEPTH - 1 entries gives a buffer of DEPTH words.
    localparam int STORE    = DEPTH - 1;
    localparam int INDEX_W  = (STORE > 1) ? $clog2(STORE) : 1;
    localparam int COUNT_W  = $clog2(STORE + 1);
    localparam int CREDIT_W = $clog2(DEPTH + 1);

    localparam logic [INDEX_W-1:0]  LAST_INDEX  = INDEX_W'(STORE - 1);
    localparam logic [CREDIT_W-1:0] ALL_CREDITS = CREDIT_W'(DEPTH);

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    logic [CREDIT_W-1:0] credit_q;
    logic [CREDIT_W-1:0] credit_next;
    logic                credit_ok_q;
    logic                take;
    logic                leave;

    assign pass_grant = pass_valid & credit_ok_q & ~credit_take;
    assign take = credit_take | pass_grant;
    assign credit_next = credit_q - CREDIT_W'(take) + CREDIT_W'(leave);
    assign credit_ok = credit_ok_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            credit_q <= ALL_CREDITS;
            credit_ok_q <= 1'b1;
        end else begin
            credit_q <= credit_next;
            credit_ok_q <= credit_next != '0;
        end
    end

    // ------------------------------------------------------------------------
    // Write stage
    // ------------------------------------------------------------------------

    logic        write_valid_q;
    logic [18:0] write_word_q;
    logic        write_gated_clk;
    logic        frame_drained_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_valid_q <= 1'b0;
            frame_drained_q <= 1'b0;
        end else begin
            write_valid_q <= pix_write | pass_grant;
            frame_drained_q <= pix_write & pix_last;
        end
    end

    assign frame_drained = frame_drained_q;

    // A pass word offered without a grant is loaded as well, which is
    // harmless because the write stage moves on at every edge.
    hnr_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (pix_write | pass_valid | core_reset),
        .scan_en   (scan_en),
        .gated_clk (write_gated_clk)
    );

    always_ff @(posedge write_gated_clk) begin
        if (pix_write)
            write_word_q <= {1'b0, pix_sof, pix_eol, pix_data};
        else
            write_word_q <= pass_word;
    end

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------

    logic [(1 << INDEX_W)-1:0][18:0] store_word;
    logic [INDEX_W-1:0] write_index_q;
    logic [INDEX_W-1:0] read_index_q;
    logic [COUNT_W-1:0] store_count_q;
    logic               stored;
    logic               move;
    logic               pointer_gated_clk;

    assign stored = store_count_q != '0;

    // The entry gates hang on one gate that opens for any write, so that
    // their part of the clock tree stops between writes
    logic entries_gated_clk;

    hnr_clock_gate u_entries_gate (
        .clk       (clk),
        .enable    (write_valid_q | core_reset),
        .scan_en   (scan_en),
        .gated_clk (entries_gated_clk)
    );

    for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
        logic        entry_gated_clk;
        logic [18:0] value_q;

        hnr_clock_gate u_entry_gate (
            .clk       (entries_gated_clk),
            .enable    ((write_valid_q & (write_index_q == INDEX_W'(entry))) | core_reset),
            .scan_en   (scan_en),
            .gated_clk (entry_gated_clk)
        );

        always_ff @(posedge entry_gated_clk)
            value_q <= write_word_q;

        assign store_word[entry] = value_q;
    end

    // Indexes past the store are never reached
    for (genvar entry = STORE; entry < (1 << INDEX_W); entry++) begin : g_spare
        assign store_word[entry] = '0;
    end

    hnr_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (write_valid_q | stored | core_reset),
        .scan_en   (scan_en),
        .gated_clk (pointer_gated_clk)
    );

    always_ff @(posedge pointer_gated_clk) begin
        if (core_reset) begin
            write_index_q <= '0;
            read_index_q <= '0;
            store_count_q <= '0;
        end else begin
            if (write_valid_q)
                write_index_q <= (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;
            if (move)
                read_index_q <= (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;
            store_count_q <= store_count_q + COUNT_W'(write_valid_q) - COUNT_W'(move);
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic        out_valid_q;
    logic [18:0] out_word_q;
    logic        out_free;
    logic        out_gated_clk;

    assign out_valid = out_valid_q & ~port_reset & ~core_reset;
    assign leave = out_valid & out_ready;
    assign out_free = ~out_valid_q | leave;
    assign move = stored & out_free;

    always_ff @(posedge clk) begin
        if (port_reset | core_reset)
            out_valid_q <= 1'b0;
        else
            out_valid_q <= move | (out_valid_q & ~leave);
    end

    hnr_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (stored | core_reset),
        .scan_en   (scan_en),
        .gated_clk (out_gated_clk)
    );

    // Flags are reset so that no framing bit is unknown after reset
    always_ff @(posedge out_gated_clk) begin
        if (core_reset)
            out_word_q[18:16] <= '0;
        else if (move)
            out_word_q[18:16] <= store_word[read_index_q][18:16];
    end

    always_ff @(posedge out_gated_clk) begin
        if (move)
            out_word_q[15:0] <= store_word[read_index_q][15:0];
    end

    assign out_pkt = out_word_q[18];
    assign out_sof = out_word_q[17];
    assign out_eol = out_word_q[16];
    assign out_data = out_word_q[15:0];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [CREDIT_W:0] occupancy;

    assign occupancy = (CREDIT_W + 1)'(write_valid_q) + (CREDIT_W + 1)'(store_count_q) + (CREDIT_W + 1)'(out_valid_q);

    initial assert (DEPTH >= 3);

    // The checks rest while scan_en is high, because every gated register
    // then loads on each edge, and while the reset is unknown, before its
    // first assertion in a four-state simulation.

    credit_underflow : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        take |-> credit_q != '0);

    credit_overflow : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        credit_q <= ALL_CREDITS);

    credit_balance : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        occupancy + (CREDIT_W + 1)'(credit_q) <= (CREDIT_W + 1)'(DEPTH));

    write_when_full : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        (pix_write | pass_grant) |-> occupancy < (CREDIT_W + 1)'(DEPTH));

    store_overflow : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || scan_en !== 1'b0)
        write_valid_q |-> store_count_q != COUNT_W'(STORE));

endmodule
