// ==========================================================================
// rimu_registers.sv : top registers, enable and idle state
// ==========================================================================

module rimu_registers (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [4:0]  reg_wdata,
    input  logic        reg_wdata_clear,
    output logic [31:0] reg_rdata,

    input  logic        frame_error,
    input  logic        cfg_refused,
    input  logic        ring_lost,
    input  logic        bist_refused,
    input  logic        bist_busy,
    input  logic        window_sent,
    input  logic        in_flight,

    output logic [4:0]  window_length,
    output logic        accept_next,
    output logic        window_cut,
    output logic        idle
);

    localparam logic [7:0]  ADDR_ID      = 8'h00;
    localparam logic [7:0]  ADDR_CONTROL = 8'h01;
    localparam logic [7:0]  ADDR_WINDOW  = 8'h02;
    localparam logic [7:0]  ADDR_STATUS  = 8'h03;
    localparam logic [7:0]  ADDR_WINDOWS = 8'h04;
    localparam logic [31:0] ID_VALUE     = 32'h52494D55;

    logic        enable;
    logic        configured;
    logic        active;
    logic        frame_err;
    logic        cfg_refused_flag;
    logic        ring_lost_flag;
    logic        enable_refused;
    logic        bist_refused_flag;
    logic [31:0] windows;
    logic [3:1]  lower_full;

    // ----------------------------------------------------------------------
    // CONTROL and WINDOW writes
    // ----------------------------------------------------------------------

    logic control_write;
    logic window_write;
    logic length_legal;
    logic length_refused;
    logic enable_next;
    logic configured_next;
    logic clear;

    assign control_write  = reg_write & (reg_addr == ADDR_CONTROL);
    assign window_write   = reg_write & (reg_addr == ADDR_WINDOW);
    assign length_legal   = (reg_wdata[4:0] != 5'd0) & (reg_wdata[4:0] <= 5'd16);
    assign length_refused = window_write & ~(idle & length_legal);
    assign clear          = control_write & reg_wdata_clear;

    // A BIST run overwrites the memories, so it holds both bits clear
    always_comb begin
        enable_next     = enable;
        configured_next = configured;
        if (bist_busy) begin
            enable_next     = 1'b0;
            configured_next = 1'b0;
        end else if (control_write) begin
            enable_next     = reg_wdata[0] & configured;
            configured_next = reg_wdata[1];
        end
    end

    assign accept_next = enable_next & configured_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable        <= 1'b0;
            configured    <= 1'b0;
            window_length <= 5'd16;
        end else begin
            enable     <= enable_next;
            configured <= configured_next;
            if (window_write && idle && length_legal) begin
                window_length <= reg_wdata[4:0];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Idle state
    // ----------------------------------------------------------------------

    // Clearing ENABLE takes effect once the last window in flight has sent
    // its corrections. A window that is only partly received then is cut.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= enable | (active & in_flight);
        end
    end

    assign idle       = ~enable & ~active & ~bist_busy;
    assign window_cut = active & ~enable & ~in_flight;

    // ----------------------------------------------------------------------
    // Sticky status and window count
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_err         <= 1'b0;
            cfg_refused_flag  <= 1'b0;
            ring_lost_flag    <= 1'b0;
            enable_refused    <= 1'b0;
            bist_refused_flag <= 1'b0;
        end else begin
            frame_err         <= frame_error | (frame_err & ~clear);
            cfg_refused_flag  <= cfg_refused | length_refused | (cfg_refused_flag & ~clear);
            ring_lost_flag    <= ring_lost | (ring_lost_flag & ~clear);
            enable_refused    <= (control_write & reg_wdata[0] & ~configured & ~bist_busy) |
                                 (enable_refused & ~clear);
            bist_refused_flag <= bist_refused | (bist_refused_flag & ~clear);
        end
    end

    // The count steps byte by byte. lower_full[k] holds that every byte
    // below byte k is all ones, so no carry runs through more than 8 bits.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            windows    <= '0;
            lower_full <= '0;
        end else if (window_sent) begin
            windows[7:0]  <= windows[7:0] + 8'd1;
            lower_full[1] <= (windows[7:0] == 8'hFE);
            lower_full[2] <= (windows[7:0] == 8'hFE) & (windows[15:8] == 8'hFF);
            lower_full[3] <= (windows[7:0] == 8'hFE) & (windows[23:8] == 16'hFFFF);
            for (int k = 1; k < 4; k++) begin
                if (lower_full[k]) begin
                    windows[8*k +: 8] <= windows[8*k +: 8] + 8'd1;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------------

    always_comb begin
        case (reg_addr)
            ADDR_ID:      reg_rdata = ID_VALUE;
            ADDR_CONTROL: reg_rdata = {30'd0, configured, enable};
            ADDR_WINDOW:  reg_rdata = {27'd0, window_length};
            ADDR_STATUS:  reg_rdata = {25'd0, bist_refused_flag, enable_refused, ring_lost_flag,
                                       cfg_refused_flag, frame_err, bist_busy, idle};
            ADDR_WINDOWS: reg_rdata = windows;
            default:      reg_rdata = '0;
        endcase
    end

endmodule
