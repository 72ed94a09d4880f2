// ==========================================================================
// rimu_mbist.sv : March memory BIST controller
// ==========================================================================

module rimu_mbist (
    input  logic        clk,
    input  logic        rst_n,

    // TAP, tck domain
    input  logic        start_req,
    input  logic        use_program,
    input  logic [96:0] program_word,
    output logic        start_ack,

    input  logic        idle,
    input  logic        master_free,

    // Result
    output logic        busy,
    output logic        done,
    output logic        refused,
    output logic        refused_event,
    output logic        fail_any,
    output logic [63:0] fail,
    output logic [15:0] run_cycles,

    // ESTATUS reads through the configuration master
    output logic        read_request,
    output logic [2:0]  read_engine,
    output logic [8:0]  read_addr,
    input  logic        read_done,
    input  logic [7:0]  read_status,

    // Broadcast to every collar
    output logic        bist_mode,
    output logic        bist_we,
    output logic        bist_re,
    output logic [7:0]  bist_waddr,
    output logic [7:0]  bist_raddr,
    output logic        bist_wdata,
    output logic        bist_rexp,
    output logic        bist_clear
);

    // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
    localparam logic [95:0] MARCH_C_MINUS = {12'h000, 12'h000, 12'h001, 12'h067,
                                             12'h0C7, 12'h065, 12'h0C5, 12'h011};
    localparam logic [8:0]  ESTATUS_ADDR  = 9'h102;

    // Covers the boundary registers and the collar compare behind the
    // four-deep spine before the sticky fail bits are read.
    localparam logic [4:0]  DRAIN_CYCLES  = 5'd24;

    typedef enum logic [2:0] {
        R_IDLE,
        R_CLEAR,
        R_ELEMENT,
        R_MARCH,
        R_DRAIN,
        R_READ,
        R_FINISH
    } run_state_t;

    // ----------------------------------------------------------------------
    // Start handshake
    // ----------------------------------------------------------------------

    logic       start_seen;
    logic       answered;
    logic       decide;
    logic       accept;
    logic       stale;
    logic [1:0] settle;

    rimu_sync u_start_sync (
        .clk (clk),
        .d   (start_req),
        .q   (start_seen)
    );

    // A request already high when rst_n is released was updated before the
    // reset, so it is refused. settle covers the synchronizer, so that a
    // request seen at the first clk edge after the reset is stale too.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    // An idle block waits for the configuration master to finish its own
    // request, so that the two never share the engine bus.
    assign decide        = start_seen & ~answered & (stale | ~idle | master_free);
    assign accept        = decide & idle & ~stale;
    assign refused_event = decide & (stale | ~idle);

    // The acknowledge follows the status by one cycle, so the TAP never
    // sees it ahead of the answer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answered  <= 1'b0;
            refused   <= 1'b0;
            start_ack <= 1'b0;
            stale     <= 1'b1;
        end else begin
            start_ack <= answered;
            if (decide) begin
                answered <= 1'b1;
                refused  <= stale | ~idle;
                stale    <= 1'b0;
            end else if (!start_seen) begin
                answered <= 1'b0;
                if (settle[1]) begin
                    stale <= 1'b0;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Program walk
    // ----------------------------------------------------------------------

    run_state_t  state;
    logic [95:0] program_copy;
    logic [2:0]  element;
    logic [7:0]  address;
    logic [1:0]  operation;
    logic [4:0]  drain_count;

    logic [11:0] next_fields;
    logic        next_final;
    logic [11:0] fields;
    logic        final_value;
    logic        descending;
    logic [1:0]  last_operation;
    logic [1:0]  code;
    logic        first_address;
    logic        last_address;
    logic [7:0]  previous_address;

    assign next_fields = program_copy[12*element +: 12];

    // Value of the element's last write, which every address holds once
    // the element has passed it
    always_comb begin
        next_final = 1'b0;
        for (int i = 0; i < 4; i++) begin
            if (i <= int'(next_fields[3:2]) && next_fields[4 + 2*i]) begin
                next_final = next_fields[5 + 2*i];
            end
        end
    end

    // The element's fields are registered on entry, so the walk itself
    // uses no program multiplexer.
    always_ff @(posedge clk) begin
        if (state == R_ELEMENT) begin
            fields      <= next_fields;
            final_value <= next_final;
        end
    end

    assign descending       = fields[1];
    assign last_operation   = fields[3:2];
    assign code             = fields[4 + 2*operation +: 2];
    assign first_address    = (address == (descending ? 8'hFF : 8'h00));
    assign last_address     = (address == (descending ? 8'h00 : 8'hFF));
    assign previous_address = descending ? address + 8'd1 : address - 8'd1;

    // fail_any and run_cycles are kept through a core reset and cleared by
    // the next START, because the TAP reads them behind a synchronized DONE
    // that can still show the last run for two tck edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= R_IDLE;
            busy        <= 1'b0;
            done        <= 1'b0;
            element     <= '0;
            address     <= '0;
            operation   <= '0;
            drain_count <= '0;
            read_engine <= '0;
        end else begin
            if (busy) begin
                run_cycles <= run_cycles + 16'd1;
            end
            case (state)
                R_IDLE: begin
                    if (accept) begin
                        busy       <= 1'b1;
                        done       <= 1'b0;
                        fail_any   <= 1'b0;
                        run_cycles <= '0;
                        element    <= '0;
                        state      <= R_CLEAR;
                    end
                end
                R_CLEAR: begin
                    state <= R_ELEMENT;
                end
                R_ELEMENT: begin
                    address   <= next_fields[1] ? 8'hFF : 8'h00;
                    operation <= '0;
                    if (next_fields[0]) begin
                        state <= R_MARCH;
                    end else if (element == 3'd7) begin
                        state <= R_DRAIN;
                    end else begin
                        element <= element + 3'd1;
                    end
                end
                R_MARCH: begin
                    if (operation != last_operation) begin
                        operation <= operation + 2'd1;
                    end else if (!last_address) begin
                        operation <= '0;
                        address   <= descending ? address - 8'd1 : address + 8'd1;
                    end else if (element == 3'd7) begin
                        state <= R_DRAIN;
                    end else begin
                        element <= element + 3'd1;
                        state   <= R_ELEMENT;
                    end
                end
                R_DRAIN: begin
                    drain_count <= drain_count + 5'd1;
                    if (drain_count == DRAIN_CYCLES) begin
                        drain_count <= '0;
                        read_engine <= '0;
                        state       <= R_READ;
                    end
                end
                R_READ: begin
                    if (read_done && read_engine == 3'd7) begin
                        state <= R_FINISH;
                    end else if (read_done) begin
                        read_engine <= read_engine + 3'd1;
                    end
                end
                R_FINISH: begin
                    busy     <= 1'b0;
                    done     <= 1'b1;
                    fail_any <= |fail;
                    state    <= R_IDLE;
                end
                default: begin
                    state <= R_IDLE;
                end
            endcase
        end
    end

    // The program is copied at the start, qualified by the handshake
    always_ff @(posedge clk) begin
        if (accept) begin
            program_copy <= (use_program & program_word[96]) ? program_word[95:0] : MARCH_C_MINUS;
        end
    end

    // ----------------------------------------------------------------------
    // Fail bits, BIST_FAIL of each engine's ESTATUS
    // ----------------------------------------------------------------------

    // Dropped with read_done, so the master does not read the same engine
    // twice
    assign read_request = (state == R_READ) & ~read_done;
    assign read_addr    = ESTATUS_ADDR;

    // Written as eight constant slices, because the sign-off mutant model
    // reads an indexed part-select write as a write at offset 0.
    always_ff @(posedge clk) begin
        for (int engine = 0; engine < 8; engine++) begin
            if (read_done && read_engine == 3'(engine)) begin
                fail[8*engine +: 8] <= read_status;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Collar bus
    // ----------------------------------------------------------------------

    // A write also reads back the address completed just before in this
    // element, so that both ports of the two-port macros work together.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_mode  <= 1'b0;
            bist_clear <= 1'b0;
            bist_we    <= 1'b0;
            bist_re    <= 1'b0;
        end else begin
            bist_mode  <= (state == R_CLEAR) | (state == R_ELEMENT) | (state == R_MARCH) |
                          (state == R_DRAIN);
            bist_clear <= (state == R_CLEAR);
            bist_we    <= (state == R_MARCH) & code[0];
            bist_re    <= (state == R_MARCH) & (~code[0] | ~first_address);
        end
    end

    always_ff @(posedge clk) begin
        bist_waddr <= address;
        bist_raddr <= code[0] ? previous_address : address;
        bist_wdata <= code[1];
        bist_rexp  <= code[0] ? final_value : code[1];
    end

endmodule
