// ==========================================================================
// rimu_ring_node.sv : configuration ring node and request handshake
// ==========================================================================

module rimu_ring_node (
    input  logic        ring_clk,
    input  logic        rst_n,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // Configuration master, clk domain
    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack,
    input  logic [31:0] ack_rdata,
    input  logic        core_ready
);

    localparam logic [3:0] CMD_NOP   = 4'h0;
    localparam logic [3:0] CMD_WRITE = 4'h1;
    localparam logic [3:0] CMD_READ  = 4'h2;
    localparam logic [3:0] CMD_FETCH = 4'h3;

    localparam logic [7:0] ST_NOP     = 8'h00;
    localparam logic [7:0] ST_TAKEN   = 8'h01;
    localparam logic [7:0] ST_REFUSED = 8'h02;
    localparam logic [7:0] ST_DATA    = 8'h04;
    localparam logic [7:0] ST_BUSY    = 8'h08;
    localparam logic [7:0] ST_EMPTY   = 8'h10;
    localparam logic [7:0] ST_UNKNOWN = 8'h80;

    typedef enum logic [1:0] {
        BUFFER_EMPTY,
        BUFFER_BUSY,
        BUFFER_DATA
    } buffer_state_t;

    logic ack_seen;
    logic core_seen;

    rimu_sync u_ack_sync (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_seen)
    );

    rimu_sync u_core_sync (
        .clk (ring_clk),
        .d   (core_ready),
        .q   (core_seen)
    );

    // ----------------------------------------------------------------------
    // Frame position
    // ----------------------------------------------------------------------

    logic       dropping;
    logic       in_valid;
    logic [3:0] byte_count;
    logic       addressed;
    logic [3:0] command;
    logic       request_frame;
    logic       handshake_busy;
    logic       frame_blocked;
    logic       at_first;
    logic       at_status;

    // A frame that was in progress when the reset ended is dropped up to
    // its end. A frame that starts in the first cycle after the reset is
    // taken.
    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            dropping <= ring_in_valid;
        end else if (!ring_in_valid) begin
            dropping <= 1'b0;
        end
    end

    assign in_valid       = ring_in_valid & ~dropping;
    assign at_first       = in_valid & (byte_count == 4'd0);
    assign at_status      = in_valid & (byte_count == 4'd7) & addressed;
    assign request_frame  = addressed & ((command == CMD_WRITE) | (command == CMD_READ));
    assign handshake_busy = req | ack_seen;

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            byte_count <= '0;
        end else if (!in_valid) begin
            byte_count <= '0;
        end else if (byte_count != 4'd8) begin
            byte_count <= byte_count + 4'd1;
        end
    end

    // The handshake can only fall free during a frame, never become busy,
    // so a frame that finds it busy on byte 1 is refused as a whole.
    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            addressed     <= 1'b0;
            frame_blocked <= 1'b0;
        end else if (at_first) begin
            addressed     <= (ring_in_data[3:0] == 4'd0);
            frame_blocked <= 1'b0;
        end else if (in_valid && byte_count == 4'd1) begin
            frame_blocked <= handshake_busy;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (at_first) begin
            command <= ring_in_data[7:4];
        end
    end

    // ----------------------------------------------------------------------
    // Request fields, written only while no request is up
    // ----------------------------------------------------------------------

    logic capture;

    assign capture = in_valid & request_frame & ~handshake_busy;

    always_ff @(posedge ring_clk) begin
        if (capture) begin
            case (byte_count)
                4'd1:    req_addr[15:8]   <= ring_in_data;
                4'd2:    req_addr[7:0]    <= ring_in_data;
                4'd3:    req_wdata[31:24] <= ring_in_data;
                4'd4:    req_wdata[23:16] <= ring_in_data;
                4'd5:    req_wdata[15:8]  <= ring_in_data;
                4'd6:    req_wdata[7:0]   <= ring_in_data;
                default: ;
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Handshake and read buffer
    // ----------------------------------------------------------------------

    logic          take;
    logic          fetch_hold;
    logic          complete;
    buffer_state_t buffer_state;
    logic [31:0]   read_buffer;

    assign take       = at_status & request_frame & ~frame_blocked & core_seen;
    assign fetch_hold = in_valid & addressed & (command == CMD_FETCH) &
                        (byte_count >= 4'd3) & (byte_count <= 4'd7);
    assign complete   = req & ack_seen & ~fetch_hold;

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            req          <= 1'b0;
            buffer_state <= BUFFER_EMPTY;
        end else if (take) begin
            req       <= 1'b1;
            req_write <= (command == CMD_WRITE);
            if (command == CMD_READ) begin
                buffer_state <= BUFFER_BUSY;
            end
        end else if (complete) begin
            req <= 1'b0;
            if (!req_write) begin
                buffer_state <= BUFFER_DATA;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            read_buffer <= '0;
        end else if (complete && !req_write) begin
            read_buffer <= ack_rdata;
        end
    end

    // ----------------------------------------------------------------------
    // Forwarded bytes
    // ----------------------------------------------------------------------

    logic [7:0] status;
    logic [7:0] out_byte;

    always_comb begin
        case (command)
            CMD_NOP:   status = ST_NOP;
            CMD_WRITE: status = take ? ST_TAKEN : ST_REFUSED;
            CMD_READ:  status = take ? ST_TAKEN : ST_REFUSED;
            CMD_FETCH: status = (buffer_state == BUFFER_DATA)  ? ST_DATA :
                                (buffer_state == BUFFER_BUSY)  ? ST_BUSY : ST_EMPTY;
            default:   status = ST_UNKNOWN;
        endcase
    end

    always_comb begin
        out_byte = ring_in_data;
        if (at_first && ring_in_data[3:0] == 4'd0) begin
            out_byte[3:0] = 4'hF;
        end else if (at_first) begin
            out_byte[3:0] = ring_in_data[3:0] - 4'd1;
        end else if (at_status) begin
            out_byte = status;
        end else if (fetch_hold && byte_count != 4'd7) begin
            out_byte = read_buffer[8*(6 - byte_count) +: 8];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_out_data <= out_byte;
    end

endmodule
