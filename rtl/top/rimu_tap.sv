// ==========================================================================
// rimu_tap.sv : IEEE 1149.1 test access port
// ==========================================================================

module rimu_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    // BIST controller, clk domain
    output logic        start_req,
    output logic        use_program,
    output logic [96:0] program_word,
    input  logic        start_ack,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_refused,
    input  logic        bist_fail_any,
    input  logic [63:0] bist_fail,
    input  logic [15:0] bist_cycles,

    output logic        scan_serial
);

    localparam logic [3:0]  IR_CAPTURE = 4'b0101;
    localparam logic [3:0]  IDCODE     = 4'h1;
    localparam logic [3:0]  MBIST_CTRL = 4'h2;
    localparam logic [3:0]  MBIST_PROG = 4'h3;
    localparam logic [3:0]  STATUS     = 4'h4;
    localparam logic [3:0]  SCAN_SETUP = 4'h5;
    localparam logic [31:0] ID_VALUE   = 32'h1B0D5A3F;

    // Controller states
    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR        = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR        = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    // ----------------------------------------------------------------------
    // Controller
    // ----------------------------------------------------------------------

    logic [3:0] state;
    logic [3:0] state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ----------------------------------------------------------------------
    // Instruction register
    // ----------------------------------------------------------------------

    logic [3:0] ir_shift;
    logic [3:0] ir;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= '0;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Updates land on the falling edge inside the update states
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            ir <= IDCODE;
        end else if (state == UPDATE_IR) begin
            ir <= ir_shift;
        end
    end

    // ----------------------------------------------------------------------
    // Status from the clk domain
    // ----------------------------------------------------------------------

    logic ack_seen;
    logic busy_seen;
    logic done_seen;
    logic refused_seen;
    logic handshake_busy;
    logic awaiting;
    logic results_valid;

    rimu_sync u_ack_sync     (.clk(tck), .d(start_ack),    .q(ack_seen));
    rimu_sync u_busy_sync    (.clk(tck), .d(bist_busy),    .q(busy_seen));
    rimu_sync u_done_sync    (.clk(tck), .d(bist_done),    .q(done_seen));
    rimu_sync u_refused_sync (.clk(tck), .d(bist_refused), .q(refused_seen));

    // The clk side sets its status a cycle before it acknowledges, so once
    // the acknowledge is seen the status seen with it is the answer. Until
    // then a start reads as busy and the old results are hidden.
    assign handshake_busy = start_req | ack_seen;
    assign awaiting       = start_req & ~ack_seen;
    assign results_valid  = done_seen & ~awaiting;

    // ----------------------------------------------------------------------
    // Data registers, one shift path of 97 bits
    // ----------------------------------------------------------------------

    logic [96:0] dr;
    logic [96:0] dr_capture;
    logic [96:0] dr_shifted;
    logic        update_dr;

    always_comb begin
        case (ir)
            IDCODE:     dr_capture = {65'd0, ID_VALUE};
            MBIST_CTRL: dr_capture = {93'd0, refused_seen & ~awaiting,
                                      bist_fail_any & results_valid, results_valid,
                                      busy_seen | awaiting};
            MBIST_PROG: dr_capture = program_word;
            STATUS:     dr_capture = {1'b0, bist_cycles & {16{results_valid}}, 13'd0,
                                      refused_seen & ~awaiting,
                                      busy_seen | awaiting, results_valid,
                                      bist_fail & {64{results_valid}}};
            SCAN_SETUP: dr_capture = {96'd0, scan_serial};
            default:    dr_capture = '0;
        endcase
    end

    // TDI enters at the top bit of the selected register
    always_comb begin
        dr_shifted = {1'b0, dr[96:1]};
        case (ir)
            IDCODE:     dr_shifted[31] = tdi;
            MBIST_CTRL: dr_shifted[3]  = tdi;
            MBIST_PROG: dr_shifted[96] = tdi;
            STATUS:     dr_shifted[95] = tdi;
            default:    dr_shifted[0]  = tdi;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr <= '0;
        end else if (state == CAPTURE_DR) begin
            dr <= dr_capture;
        end else if (state == SHIFT_DR) begin
            dr <= dr_shifted;
        end
    end

    assign update_dr = (state == UPDATE_DR);

    // ----------------------------------------------------------------------
    // Update targets and BIST start
    // ----------------------------------------------------------------------

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            program_word <= '0;
            scan_serial  <= 1'b0;
        end else if (update_dr && ir == MBIST_PROG) begin
            program_word <= dr;
        end else if (update_dr && ir == SCAN_SETUP) begin
            scan_serial <= dr[0];
        end
    end

    // Four-phase request; a new one waits for the acknowledge to fall
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_req   <= 1'b0;
            use_program <= 1'b0;
        end else if (update_dr && ir == MBIST_CTRL && dr[0] && !handshake_busy) begin
            start_req   <= 1'b1;
            use_program <= dr[1];
        end else if (ack_seen) begin
            start_req <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Test data out, on the falling edge
    // ----------------------------------------------------------------------

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_DR) begin
            tdo <= dr[0];
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
