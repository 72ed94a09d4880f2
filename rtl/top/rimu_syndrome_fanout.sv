// ==========================================================================
// rimu_syndrome_fanout.sv : syndrome window framing, buffer and replay
// ==========================================================================

module rimu_syndrome_fanout #(
    parameter int FLIGHT_CYCLES = 2246
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pin_rst_n,

    input  logic        syn_valid,
    output logic        syn_ready,
    input  logic [63:0] syn_data,
    input  logic        syn_last,

    input  logic [4:0]  window_length,
    input  logic        accept_next,
    input  logic        window_cut,
    output logic        frame_error,
    output logic        in_flight,

    output logic        slot_start,
    output logic        rep_valid,
    output logic [4:0]  rep_index,
    output logic [31:0] rep_data
);

    localparam int                    SLOT_CYCLES = 2200;
    localparam int                    TIMER_BITS  = 12;
    localparam logic [TIMER_BITS-1:0] TIMER_FULL  = '1;

    // ----------------------------------------------------------------------
    // Framing at the port
    // ----------------------------------------------------------------------

    logic                  ready;
    logic                  taken;
    logic [3:0]            word_count;
    logic                  discarding;
    logic                  at_final;
    logic                  at_prefinal;
    logic                  length_one;
    logic                  window_end;
    logic                  good_last;

    logic [3:0]            word_count_next;
    logic                  discarding_next;
    logic                  final_next;
    logic [TIMER_BITS-1:0] slot_timer;
    logic                  slot_open_later;
    logic                  slot_open_next;
    logic                  buffer_busy;
    logic                  buffer_busy_next;
    logic                  replay_end;
    logic                  replay_start;

    assign taken       = syn_valid & ready;
    assign at_final    = ({1'b0, word_count} == window_length - 5'd1);
    assign at_prefinal = ({1'b0, word_count} == window_length - 5'd2);
    assign length_one  = (window_length == 5'd1);
    assign window_end  = discarding ? syn_last : (syn_last | at_final);
    assign good_last   = taken & ~discarding & syn_last & at_final;
    assign frame_error = taken & (discarding | (syn_last ^ at_final));

    // Ready is registered, so it is decided on the state after this cycle.
    // The port inputs only steer the last multiplexers, to keep their cone
    // short.
    always_comb begin
        word_count_next = word_count;
        discarding_next = discarding;
        final_next      = at_final;
        if (window_cut) begin
            word_count_next = '0;
            discarding_next = discarding | (word_count != '0);
            final_next      = length_one;
        end else if (taken && window_end) begin
            word_count_next = '0;
            discarding_next = ~discarding & ~syn_last;
            final_next      = length_one;
        end else if (taken && !discarding) begin
            word_count_next = word_count + 4'd1;
            final_next      = at_prefinal;
        end
    end

    // The timer restarts from the registered good_last, one cycle late and
    // at 1, so that the port inputs do not reach its carry chain.
    assign slot_open_later  = (slot_timer >= TIMER_BITS'(SLOT_CYCLES - 2));
    assign slot_open_next   = slot_open_later & ~good_last & ~replay_start;
    assign buffer_busy_next = good_last | (buffer_busy & ~replay_end);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready       <= 1'b0;
            word_count  <= '0;
            discarding  <= 1'b1;
            slot_timer  <= TIMER_FULL;
            buffer_busy <= 1'b0;
        end else begin
            ready       <= accept_next & ~buffer_busy_next & (~final_next | slot_open_next);
            word_count  <= word_count_next;
            discarding  <= discarding_next;
            buffer_busy <= buffer_busy_next;
            if (replay_start) begin
                slot_timer <= TIMER_BITS'(1);
            end else if (slot_timer != TIMER_FULL) begin
                slot_timer <= slot_timer + 1'b1;
            end
        end
    end

    // The pin gate drops ready in the cycle the reset arrives
    assign syn_ready = ready & pin_rst_n;
    assign in_flight = replay_start | (slot_timer <= TIMER_BITS'(FLIGHT_CYCLES));

    // ----------------------------------------------------------------------
    // Window buffer
    // ----------------------------------------------------------------------

    // The buffer holds 32 blocks and shifts down one block at each step of
    // the replay, so block 0 is always the one presented and no wide read
    // multiplexer sits in front of the spine.

    logic              write_valid;
    logic [3:0]        write_index;
    logic [63:0]       write_data;
    logic              replaying;
    logic [4:0]        block;
    logic [1:0]        phase;
    logic              shift;
    logic [31:0][31:0] window;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid  <= 1'b0;
            replay_start <= 1'b0;
        end else begin
            write_valid  <= taken & ~discarding;
            replay_start <= good_last;
        end
    end

    always_ff @(posedge clk) begin
        write_index <= word_count;
        write_data  <= syn_data;
    end

    assign shift = replaying & (phase == 2'd3);

    for (genvar slot = 0; slot < 32; slot++) begin : g_block
        localparam int WORD = slot / 2;
        localparam int HALF = slot % 2;

        logic [31:0] above;

        if (slot == 31) begin : g_top
            assign above = '0;
        end else begin : g_below
            assign above = window[slot+1];
        end

        always_ff @(posedge clk) begin
            if (shift) begin
                window[slot] <= above;
            end else if (write_valid && write_index == 4'(WORD)) begin
                window[slot] <= write_data[32*HALF +: 32];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Replay, one block every four cycles
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replaying <= 1'b0;
            block     <= '0;
            phase     <= '0;
        end else if (replay_start) begin
            replaying <= 1'b1;
            block     <= '0;
            phase     <= '0;
        end else if (replaying) begin
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
                block <= block + 5'd1;
            end
            if (phase == 2'd3 && block == 5'd31) begin
                replaying <= 1'b0;
            end
        end
    end

    assign replay_end = shift & (block == 5'd31);
    assign slot_start = replaying & (block == 5'd0) & (phase == 2'd0);
    assign rep_valid  = replaying & (phase == 2'd0);
    assign rep_index  = block;

    // Checks beyond the configured length read as zero
    assign rep_data = ({1'b0, block[4:1]} < window_length) ? window[0] : '0;

endmodule
