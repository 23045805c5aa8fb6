// ----------------------------------------------------------------------------
// hnr_config.sv    Configuration registers written by own packets
// ----------------------------------------------------------------------------

module hnr_config (
    input  logic          clk,
    input  logic          scan_en,
    input  logic          core_reset,

    input  logic          cfg_valid,
    input  logic          cfg_first,
    // The registers need no end of packet, because every packet starts with
    // a header.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic          cfg_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0]   cfg_data,

    output logic [10:0]   width,
    output logic [13:0]   height,
    output logic [4:0]    strength,
    output logic [4:0]    coring,
    output logic [1023:0] noise_table,
    output logic [1023:0] weight_table
);

    localparam logic [7:0] FIELD_WIDTH    = 8'h01;
    localparam logic [7:0] FIELD_HEIGHT   = 8'h02;
    localparam logic [7:0] FIELD_STRENGTH = 8'h03;
    localparam logic [7:0] FIELD_CORING   = 8'h04;
    localparam logic [5:0] FIELD_NOISE    = 6'b0001_00;
    localparam logic [6:0] FIELD_WEIGHT   = 7'b0010_000;

    localparam logic [6:0] PAST_TABLES    = 7'd64;

    // ------------------------------------------------------------------------
    // Legal values
    // ------------------------------------------------------------------------

    function automatic logic [10:0] legal_width(input logic [15:0] value);
        logic [10:0] limited;
        if (value > 16'd1040)
            limited = 11'd1040;
        else
            limited = {value[10:2], 2'b00};
        if (limited < 11'd16)
            limited = 11'd16;
        return limited;
    endfunction

    function automatic logic [13:0] legal_height(input logic [15:0] value);
        logic [13:0] limited;
        if (value > 16'd16382)
            limited = 14'd16382;
        else
            limited = {value[13:1], 1'b0};
        if (limited < 14'd2)
            limited = 14'd2;
        return limited;
    endfunction

    function automatic logic [4:0] legal_strength(input logic [4:0] value);
        if (value > 5'd16)
            return 5'd16;
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Header and payload position
    // ------------------------------------------------------------------------

    logic       header;
    logic       payload;
    logic       header_gated_clk;
    logic       field_width_q;
    logic       field_height_q;
    logic       field_strength_q;
    logic       field_coring_q;
    logic [3:0] field_noise_q;
    logic [1:0] field_weight_q;
    logic [6:0] index_q;

    assign header = cfg_valid & cfg_first;
    assign payload = cfg_valid & ~cfg_first;

    hnr_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (cfg_valid | core_reset),
        .scan_en   (scan_en),
        .gated_clk (header_gated_clk)
    );

    // The position stops at 64, past the longest table, so long payloads
    // write nothing more.
    always_ff @(posedge header_gated_clk) begin
        if (core_reset) begin
            field_width_q <= 1'b0;
            field_height_q <= 1'b0;
            field_strength_q <= 1'b0;
            field_coring_q <= 1'b0;
            field_noise_q <= '0;
            field_weight_q <= '0;
            index_q <= PAST_TABLES;
        end else if (header) begin
            field_width_q <= cfg_data[7:0] == FIELD_WIDTH;
            field_height_q <= cfg_data[7:0] == FIELD_HEIGHT;
            field_strength_q <= cfg_data[7:0] == FIELD_STRENGTH;
            field_coring_q <= cfg_data[7:0] == FIELD_CORING;
            for (int plane = 0; plane < 4; plane++)
                field_noise_q[plane] <= cfg_data[7:0] == {FIELD_NOISE, 2'(plane)};
            for (int level = 0; level < 2; level++)
                field_weight_q[level] <= cfg_data[7:0] == {FIELD_WEIGHT, 1'(level)};
            index_q <= '0;
        end else if (index_q != PAST_TABLES) begin
            index_q <= index_q + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Width, height, strength and coring
    // ------------------------------------------------------------------------

    logic        first_word;
    logic        settings_gated_clk;
    logic [10:0] width_q;
    logic [13:0] height_q;
    logic [4:0]  strength_q;
    logic [4:0]  coring_q;

    assign first_word = payload & (index_q == 7'd0);

    hnr_clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (cfg_valid | core_reset),
        .scan_en   (scan_en),
        .gated_clk (settings_gated_clk)
    );

    always_ff @(posedge settings_gated_clk) begin
        if (core_reset) begin
            width_q <= 11'd512;
            height_q <= 14'd1024;
            strength_q <= 5'd0;
            coring_q <= 5'd0;
        end else begin
            if (first_word & field_width_q)
                width_q <= legal_width(cfg_data);
            if (first_word & field_height_q)
                height_q <= legal_height(cfg_data);
            if (first_word & field_strength_q)
                strength_q <= legal_strength(cfg_data[4:0]);
            if (first_word & field_coring_q)
                coring_q <= cfg_data[4:0];
        end
    end

    assign width = width_q;
    assign height = height_q;
    assign strength = strength_q;
    assign coring = coring_q;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    // Each entry has its own gate on its write enable. The entry gates hang
    // on one table gate that opens only for payload words, so that the
    // clock tree to the 192 entry gates stands still outside packets. The
    // tables keep their contents through reset.
    logic [63:0] entry_hit;
    logic        table_gated_clk;

    hnr_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (payload),
        .scan_en   (scan_en),
        .gated_clk (table_gated_clk)
    );

    for (genvar entry = 0; entry < 64; entry++) begin : g_hit
        assign entry_hit[entry] = payload & (index_q == 7'(entry));
    end

    for (genvar plane = 0; plane < 4; plane++) begin : g_noise
        for (genvar entry = 0; entry < 16; entry++) begin : g_entry
            logic        entry_gated_clk;
            logic [15:0] value_q;

            hnr_clock_gate u_entry_gate (
                .clk       (table_gated_clk),
                .enable    (entry_hit[entry] & field_noise_q[plane]),
                .scan_en   (scan_en),
                .gated_clk (entry_gated_clk)
            );

            always_ff @(posedge entry_gated_clk)
                value_q <= cfg_data;

            assign noise_table[(plane * 16 + entry) * 16 +: 16] = value_q;
        end
    end

    for (genvar level = 0; level < 2; level++) begin : g_weight
        for (genvar entry = 0; entry < 64; entry++) begin : g_entry
            logic       entry_gated_clk;
            logic [7:0] value_q;

            hnr_clock_gate u_entry_gate (
                .clk       (table_gated_clk),
                .enable    (entry_hit[entry] & field_weight_q[level]),
                .scan_en   (scan_en),
                .gated_clk (entry_gated_clk)
            );

            always_ff @(posedge entry_gated_clk)
                value_q <= cfg_data[7:0];

            assign weight_table[(level * 64 + entry) * 8 +: 8] = value_q;
        end
    end

endmodule
