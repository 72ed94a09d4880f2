// ==========================================================================
// rimu_config_master.sv : ring requests on registers and engines
// ==========================================================================

module rimu_config_master (
    input  logic        clk,
    input  logic        rst_n,

    // Ring node, ring_clk domain
    input  logic        ring_req,
    input  logic        ring_write,
    input  logic [15:0] ring_addr,
    input  logic [31:0] ring_wdata,
    output logic        ring_ack,
    output logic        core_ready,

    // Top registers
    output logic        reg_write,
    output logic [7:0]  reg_addr,
    output logic [4:0]  reg_wdata,
    output logic        reg_wdata_clear,
    input  logic [31:0] reg_rdata,
    input  logic        idle,
    output logic        cfg_refused,
    output logic        ring_lost,

    // Reads for the BIST controller
    input  logic        bist_read,
    input  logic [2:0]  bist_engine,
    input  logic [8:0]  bist_addr,
    output logic        bist_read_done,
    output logic        master_free,
    output logic [31:0] read_value,

    // Engine bus, entering the spine at the east end
    output logic        bus_we,
    output logic        bus_re,
    output logic        bus_all,
    output logic [2:0]  bus_engine,
    output logic [8:0]  bus_addr,
    output logic [31:0] bus_wdata,
    output logic        read_mask,
    input  logic [31:0] read_return
);

    localparam logic [31:0] REFUSED_DATA = 32'hDEADDEAD;

    // Cycles from bus_re to the read data in read_return for an engine of
    // column 3 (spine 4, engine 6, candidate bus 1, output register 1). An
    // engine of column c takes 3 - c more candidate bus stages.
    localparam logic [3:0]  READ_WAIT = 4'd12;

    typedef enum logic [1:0] {
        M_IDLE,
        M_DECODE,
        M_WAIT,
        M_ACK
    } master_state_t;

    master_state_t state;
    logic          request_seen;
    logic          fresh;
    logic          for_bist;
    logic [3:0]    wait_count;

    logic          write;
    logic [15:0]   addr;
    logic [31:0]   wdata;

    rimu_sync u_request_sync (
        .clk (clk),
        .d   (ring_req),
        .q   (request_seen)
    );

    // ----------------------------------------------------------------------
    // Request decode
    // ----------------------------------------------------------------------

    logic is_top;
    logic is_engine;
    logic is_all;
    logic engine_access;
    logic refused;
    logic issue;

    assign is_top        = (addr[15:8] == 8'h00);
    assign is_engine     = (addr[15:12] == 4'h1);
    assign is_all        = (addr[15:9] == 7'h18);
    assign engine_access = is_engine | (is_all & write);
    assign refused       = engine_access & ~idle;
    assign issue         = (state == M_DECODE) & engine_access & idle;

    assign reg_write       = (state == M_DECODE) & is_top & write;
    assign reg_addr        = addr[7:0];
    assign reg_wdata       = wdata[4:0];
    assign reg_wdata_clear = wdata[8];
    assign cfg_refused     = (state == M_DECODE) & refused;
    assign master_free     = (state == M_IDLE);
    assign read_mask       = (state == M_WAIT);

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= M_IDLE;
            fresh          <= 1'b1;
            for_bist       <= 1'b0;
            ring_ack       <= 1'b0;
            ring_lost      <= 1'b0;
            bist_read_done <= 1'b0;
            core_ready     <= 1'b0;
        end else begin
            fresh          <= 1'b0;
            ring_lost      <= 1'b0;
            bist_read_done <= 1'b0;
            core_ready     <= 1'b1;
            case (state)
                M_IDLE: begin
                    // A request still up from before the reset is answered
                    // but not carried out.
                    if (fresh && request_seen) begin
                        ring_ack  <= 1'b1;
                        ring_lost <= 1'b1;
                        state     <= M_ACK;
                    end else if (bist_read) begin
                        for_bist <= 1'b1;
                        state    <= M_WAIT;
                    end else if (request_seen) begin
                        for_bist <= 1'b0;
                        state    <= M_DECODE;
                    end
                end
                M_DECODE: begin
                    // An engine write is acknowledged only once it has
                    // reached the engine, so a core reset can't drop a write
                    // that the ring has already reported as done.
                    if (issue) begin
                        state <= M_WAIT;
                    end else if (request_seen) begin
                        ring_ack <= 1'b1;
                        state    <= M_ACK;
                    end else begin
                        state <= M_IDLE;
                    end
                end
                M_WAIT: begin
                    if (wait_count == '0 && for_bist) begin
                        bist_read_done <= 1'b1;
                        state          <= M_IDLE;
                    end else if (wait_count == '0 && request_seen) begin
                        ring_ack <= 1'b1;
                        state    <= M_ACK;
                    end else if (wait_count == '0) begin
                        state <= M_IDLE;
                    end
                end
                M_ACK: begin
                    if (!request_seen) begin
                        ring_ack <= 1'b0;
                        state    <= M_IDLE;
                    end
                end
                default: begin
                    state <= M_IDLE;
                end
            endcase
        end
    end

    // Request fields, held by the ring node while its request is up
    always_ff @(posedge clk) begin
        if (state == M_IDLE && request_seen) begin
            write <= ring_write;
            addr  <= ring_addr;
            wdata <= ring_wdata;
        end
    end

    // ----------------------------------------------------------------------
    // Engine bus and read data
    // ----------------------------------------------------------------------

    logic       bist_issue;
    logic [1:0] bist_columns_east;
    logic [1:0] ring_columns_east;

    assign bist_issue        = (state == M_IDLE) & ~(fresh & request_seen) & bist_read;
    assign bist_columns_east = 2'd3 - bist_engine[1:0];
    assign ring_columns_east = 2'd3 - addr[10:9];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bus_we <= 1'b0;
            bus_re <= 1'b0;
        end else begin
            bus_we <= issue & write;
            bus_re <= (issue & ~write) | bist_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (bist_issue) begin
            bus_all    <= 1'b0;
            bus_engine <= bist_engine;
            bus_addr   <= bist_addr;
            wait_count <= READ_WAIT + {2'b00, bist_columns_east};
        end else if (issue) begin
            bus_all    <= is_all;
            bus_engine <= addr[11:9];
            bus_addr   <= addr[8:0];
            bus_wdata  <= wdata;
            wait_count <= READ_WAIT + {2'b00, ring_columns_east};
        end else if (state == M_WAIT) begin
            wait_count <= wait_count - 4'd1;
        end
    end

    // Held while the ring node collects it. A read acknowledged just before
    // a core reset is still being collected during the reset, so the word
    // for a request that the reset cut is loaded only once the reset ends.
    always_ff @(posedge clk) begin
        if (rst_n && state == M_IDLE && fresh && request_seen) begin
            read_value <= REFUSED_DATA;
        end else if (state == M_WAIT && wait_count == '0 && (for_bist || !write)) begin
            read_value <= read_return;
        end else if (state == M_DECODE && !issue) begin
            read_value <= is_top ? reg_rdata :
                          (refused || is_all) ? REFUSED_DATA : '0;
        end
    end

endmodule
