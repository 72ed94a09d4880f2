// ==========================================================================
// rimu_selector.sv : candidate selection chain and correction output
// ==========================================================================

module rimu_selector (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0]       res_valid,
    input  logic [7:0]       res_ok,
    input  logic [7:0][10:0] res_weight,
    input  logic [7:0][10:0] res_unsat,
    output logic [7:0]       stream_go,

    input  logic [7:0]       cand_valid,
    input  logic [7:0]       cand_last,
    input  logic [7:0][31:0] cand_data,

    input  logic             read_mask,
    output logic             window_sent,

    output logic             corr_valid,
    output logic [31:0]      corr_data,
    output logic             corr_last,
    output logic             corr_ok
);

    // A rank is {not consistent, weight or unsatisfied count, engine}, so
    // the lower rank wins and ties go to the lower engine number.
    function automatic logic [14:0] rank(input logic        ok,
                                         input logic [10:0] weight,
                                         input logic [10:0] unsat,
                                         input logic [2:0]  engine);
        return {~ok, ok ? weight : unsat, engine};
    endfunction

    function automatic logic [14:0] best_of(input logic [14:0] a,
                                            input logic [14:0] b);
        return (a < b) ? a : b;
    endfunction

    // ----------------------------------------------------------------------
    // Column pairs
    // ----------------------------------------------------------------------

    logic             first_valid;
    logic [3:0][14:0] pair_rank;

    for (genvar column = 0; column < 4; column++) begin : g_pair
        localparam int SOUTH = column;
        localparam int NORTH = column + 4;

        logic [14:0] south_rank;
        logic [14:0] north_rank;

        assign south_rank = rank(res_ok[SOUTH], res_weight[SOUTH], res_unsat[SOUTH], 3'(SOUTH));
        assign north_rank = rank(res_ok[NORTH], res_weight[NORTH], res_unsat[NORTH], 3'(NORTH));

        always_ff @(posedge clk) begin
            if (res_valid[SOUTH] || res_valid[NORTH]) begin
                pair_rank[column] <= best_of(south_rank, north_rank);
            end
        end
    end

    // Every engine gives its result in the same cycle, so the west pair's
    // arrival times the whole chain.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= res_valid[0] | res_valid[4];
        end
    end

    // ----------------------------------------------------------------------
    // Compare-select chain, west to east
    // ----------------------------------------------------------------------

    logic [3:0]       chain_valid;
    logic [3:0][14:0] chain_rank;

    assign chain_valid[0] = first_valid;
    assign chain_rank[0]  = pair_rank[0];

    for (genvar column = 1; column < 4; column++) begin : g_chain
        logic        stage_valid;
        logic [14:0] stage_rank;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage_valid <= 1'b0;
            end else begin
                stage_valid <= chain_valid[column-1];
            end
        end

        always_ff @(posedge clk) begin
            stage_rank <= best_of(chain_rank[column-1], pair_rank[column]);
        end

        assign chain_valid[column] = stage_valid;
        assign chain_rank[column]  = stage_rank;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corr_ok <= 1'b0;
        end else if (chain_valid[3]) begin
            corr_ok <= ~chain_rank[3][14];
        end
    end

    // ----------------------------------------------------------------------
    // Stream start, east to west
    // ----------------------------------------------------------------------

    // The start travels west one column a cycle and is then held 2 * column
    // cycles, so that every column's words reach the east end together.

    logic [3:0]      go_valid;
    logic [3:0][2:0] go_engine;

    logic [2:0]      west_valid;
    logic [2:0][2:0] west_engine;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            west_valid <= '0;
        end else begin
            west_valid <= go_valid[3:1];
        end
    end

    always_ff @(posedge clk) begin
        west_engine <= go_engine[3:1];
    end

    assign go_valid  = {chain_valid[3], west_valid};
    assign go_engine = {chain_rank[3][2:0], west_engine};

    for (genvar column = 0; column < 4; column++) begin : g_go
        localparam int SOUTH = column;
        localparam int NORTH = column + 4;
        localparam int HOLD  = 2 * column;

        logic [1:0] go_here;

        assign go_here[0] = go_valid[column] & (go_engine[column] == 3'(SOUTH));
        assign go_here[1] = go_valid[column] & (go_engine[column] == 3'(NORTH));

        if (HOLD == 0) begin : g_direct
            assign stream_go[SOUTH] = go_here[0];
            assign stream_go[NORTH] = go_here[1];
        end else begin : g_hold
            logic [HOLD-1:0][1:0] hold;

            always_ff @(posedge clk) begin
                hold[0] <= go_here;
                for (int i = 1; i < HOLD; i++) begin
                    hold[i] <= hold[i-1];
                end
            end

            assign stream_go[SOUTH] = hold[HOLD-1][0];
            assign stream_go[NORTH] = hold[HOLD-1][1];
        end
    end

    // ----------------------------------------------------------------------
    // Candidate bus, ORed and registered at every column
    // ----------------------------------------------------------------------

    logic [3:0][33:0] bus;

    for (genvar column = 0; column < 4; column++) begin : g_bus
        localparam int SOUTH = column;
        localparam int NORTH = column + 4;

        logic [33:0] from_west;
        logic [33:0] from_south;
        logic [33:0] from_north;

        if (column == 0) begin : g_first
            assign from_west = '0;
        end else begin : g_next
            assign from_west = bus[column-1];
        end

        assign from_south = {cand_valid[SOUTH], cand_last[SOUTH], cand_data[SOUTH]};
        assign from_north = {cand_valid[NORTH], cand_last[NORTH], cand_data[NORTH]};

        always_ff @(posedge clk) begin
            bus[column] <= from_west | from_south | from_north;
        end
    end

    // ----------------------------------------------------------------------
    // Output registers, east edge
    // ----------------------------------------------------------------------

    // Configuration read data shares the bus, so it is masked off the port
    // and the configuration master takes it from corr_data.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
            corr_last  <= 1'b0;
        end else begin
            corr_valid <= bus[3][33] & ~read_mask;
            corr_last  <= bus[3][32] & ~read_mask;
        end
    end

    always_ff @(posedge clk) begin
        corr_data <= bus[3][31:0];
    end

    assign window_sent = corr_valid & corr_last;

endmodule
