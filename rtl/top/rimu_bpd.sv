// ==========================================================================
// rimu_bpd.sv : Rimu-BPD top level
// ==========================================================================

module rimu_bpd (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        syn_valid,
    output logic        syn_ready,
    input  logic [63:0] syn_data,
    input  logic        syn_last,

    output logic        corr_valid,
    output logic [31:0] corr_data,
    output logic        corr_last,
    output logic        corr_ok,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        trst_n,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // Rising edges from the one that takes the last syndrome word to the one
    // that raises corr_last: input register 1, spine 4, engine 2,194 to
    // res_valid, selector 4, start of the column 0 stream 3, engine 4 to its
    // first word, candidate bus 4, output register 1 and further words 31.
    localparam int DECODE_LATENCY = 2246;

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    logic       core_rst_n;
    logic       ring_domain_rst_n;
    logic [3:0] reset_tap;
    logic       west_rst_n;
    logic       east_rst_n;

    rimu_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    // One stage only, so that a frame starting in the first ring_clk cycle
    // after ring_rst_n rises is decoded. At 100 MHz the stage has a whole
    // cycle to settle.
    rimu_reset_sync #(
        .STAGES (1)
    ) u_ring_reset_sync (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n       (ring_domain_rst_n)
    );

    // Engines and top logic leave reset on the same cycle. The top logic
    // also takes the synchronizer output, so it enters reset at once.
    rimu_spine_fanout #(
        .WIDTH (1)
    ) u_reset_spine (
        .clk    (clk),
        .source (core_rst_n),
        .tap    (reset_tap)
    );

    assign west_rst_n = core_rst_n & reset_tap[0];
    assign east_rst_n = core_rst_n & reset_tap[3];

    // ----------------------------------------------------------------------
    // Control and status
    // ----------------------------------------------------------------------

    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [4:0]  reg_wdata;
    logic        reg_wdata_clear;
    logic [31:0] reg_rdata;
    logic [4:0]  window_length;
    logic        accept_next;
    logic        window_cut;
    logic        idle;
    logic        frame_error;
    logic        in_flight;
    logic        cfg_refused;
    logic        ring_lost;
    logic        window_sent;

    logic        bist_busy;
    logic        bist_done;
    logic        bist_refused;
    logic        bist_refused_event;
    logic        bist_fail_any;
    logic [63:0] bist_fail;
    logic [15:0] bist_cycles;

    rimu_registers u_registers (
        .clk             (clk),
        .rst_n           (east_rst_n),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_wdata_clear (reg_wdata_clear),
        .reg_rdata       (reg_rdata),
        .frame_error     (frame_error),
        .cfg_refused     (cfg_refused),
        .ring_lost       (ring_lost),
        .bist_refused    (bist_refused_event),
        .bist_busy       (bist_busy),
        .window_sent     (window_sent),
        .in_flight       (in_flight),
        .window_length   (window_length),
        .accept_next     (accept_next),
        .window_cut      (window_cut),
        .idle            (idle)
    );

    // ----------------------------------------------------------------------
    // Syndrome fan-out, west end
    // ----------------------------------------------------------------------

    logic             slot_start;
    logic             rep_valid;
    logic [4:0]       rep_index;
    logic [31:0]      rep_data;
    logic [3:0][38:0] replay_tap;

    rimu_syndrome_fanout #(
        .FLIGHT_CYCLES (DECODE_LATENCY + 1)
    ) u_fanout (
        .clk           (clk),
        .rst_n         (west_rst_n),
        .pin_rst_n     (rst_n),
        .syn_valid     (syn_valid),
        .syn_ready     (syn_ready),
        .syn_data      (syn_data),
        .syn_last      (syn_last),
        .window_length (window_length),
        .accept_next   (accept_next),
        .window_cut    (window_cut),
        .frame_error   (frame_error),
        .in_flight     (in_flight),
        .slot_start    (slot_start),
        .rep_valid     (rep_valid),
        .rep_index     (rep_index),
        .rep_data      (rep_data)
    );

    rimu_spine_fanout #(
        .WIDTH (39)
    ) u_replay_spine (
        .clk    (clk),
        .source ({slot_start, rep_valid, rep_index, rep_data}),
        .tap    (replay_tap)
    );

    // ----------------------------------------------------------------------
    // Configuration ring and master
    // ----------------------------------------------------------------------

    logic        ring_req;
    logic        ring_write;
    logic [15:0] ring_addr;
    logic [31:0] ring_wdata;
    logic        ring_ack;
    logic        core_ready;
    logic [31:0] read_value;

    logic        bist_read;
    logic [2:0]  bist_read_engine;
    logic [8:0]  bist_read_addr;
    logic        bist_read_done;
    logic        master_free;

    logic        bus_we;
    logic        bus_re;
    logic        bus_all;
    logic [2:0]  bus_engine;
    logic [8:0]  bus_addr;
    logic [31:0] bus_wdata;
    logic        read_mask;
    logic [3:0][46:0] config_tap;

    rimu_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .rst_n          (ring_domain_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .req            (ring_req),
        .req_write      (ring_write),
        .req_addr       (ring_addr),
        .req_wdata      (ring_wdata),
        .ack            (ring_ack),
        .ack_rdata      (read_value),
        .core_ready     (core_ready)
    );

    rimu_config_master u_config_master (
        .clk             (clk),
        .rst_n           (east_rst_n),
        .ring_req        (ring_req),
        .ring_write      (ring_write),
        .ring_addr       (ring_addr),
        .ring_wdata      (ring_wdata),
        .ring_ack        (ring_ack),
        .core_ready      (core_ready),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_wdata_clear (reg_wdata_clear),
        .reg_rdata       (reg_rdata),
        .idle            (idle),
        .cfg_refused     (cfg_refused),
        .ring_lost       (ring_lost),
        .bist_read       (bist_read),
        .bist_engine     (bist_read_engine),
        .bist_addr       (bist_read_addr),
        .bist_read_done  (bist_read_done),
        .master_free     (master_free),
        .read_value      (read_value),
        .bus_we          (bus_we),
        .bus_re          (bus_re),
        .bus_all         (bus_all),
        .bus_engine      (bus_engine),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .read_mask       (read_mask),
        .read_return     (corr_data)
    );

    // Enters the spine at the east end, beside the master
    rimu_spine_fanout #(
        .WIDTH (47)
    ) u_config_spine (
        .clk    (clk),
        .source ({bus_we, bus_re, bus_all, bus_engine, bus_addr, bus_wdata}),
        .tap    (config_tap)
    );

    // ----------------------------------------------------------------------
    // TAP and memory BIST
    // ----------------------------------------------------------------------

    logic        start_req;
    logic        start_ack;
    logic        use_program;
    logic [96:0] program_word;
    logic        scan_serial;

    logic        bist_mode;
    logic        bist_we;
    logic        bist_re;
    logic [7:0]  bist_waddr;
    logic [7:0]  bist_raddr;
    logic        bist_wdata;
    logic        bist_rexp;
    logic        bist_clear;
    logic [3:0][21:0] bist_tap;

    rimu_tap u_tap (
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .start_req     (start_req),
        .use_program   (use_program),
        .program_word  (program_word),
        .start_ack     (start_ack),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_refused  (bist_refused),
        .bist_fail_any (bist_fail_any),
        .bist_fail     (bist_fail),
        .bist_cycles   (bist_cycles),
        .scan_serial   (scan_serial)
    );

    rimu_mbist u_mbist (
        .clk           (clk),
        .rst_n         (east_rst_n),
        .start_req     (start_req),
        .use_program   (use_program),
        .program_word  (program_word),
        .start_ack     (start_ack),
        .idle          (idle),
        .master_free   (master_free),
        .busy          (bist_busy),
        .done          (bist_done),
        .refused       (bist_refused),
        .refused_event (bist_refused_event),
        .fail_any      (bist_fail_any),
        .fail          (bist_fail),
        .run_cycles    (bist_cycles),
        .read_request  (bist_read),
        .read_engine   (bist_read_engine),
        .read_addr     (bist_read_addr),
        .read_done     (bist_read_done),
        .read_status   (read_value[15:8]),
        .bist_mode     (bist_mode),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_waddr    (bist_waddr),
        .bist_raddr    (bist_raddr),
        .bist_wdata    (bist_wdata),
        .bist_rexp     (bist_rexp),
        .bist_clear    (bist_clear)
    );

    rimu_spine_fanout #(
        .WIDTH (22)
    ) u_bist_spine (
        .clk    (clk),
        .source ({bist_mode, bist_we, bist_re, bist_waddr, bist_raddr,
                  bist_wdata, bist_rexp, bist_clear}),
        .tap (bist_tap)
    );

    // ----------------------------------------------------------------------
    // Engines
    // ----------------------------------------------------------------------

    logic [7:0]       stream_go;
    logic [7:0]       res_valid;
    logic [7:0]       res_ok;
    logic [7:0][10:0] res_weight;
    logic [7:0][10:0] res_unsat;
    logic [7:0]       cand_valid;
    logic [7:0]       cand_last;
    logic [7:0][31:0] cand_data;
    logic [23:0]      chain_in;
    logic [23:0]      chain_out;

    // Engine e sits in column e mod 4, south row for e < 4
    for (genvar engine = 0; engine < 8; engine++) begin : g_engine
        localparam int COLUMN = engine % 4;

        logic [38:0] replay;
        logic [46:0] config_bus;
        logic [21:0] bist_bus;
        logic        selected;

        assign replay     = replay_tap[COLUMN];
        assign config_bus = config_tap[3 - COLUMN];
        assign bist_bus   = bist_tap[3 - COLUMN];
        assign selected   = config_bus[44] | (config_bus[43:41] == 3'(engine));

        rimu_engine u_engine (
            .clk        (clk),
            .rst_n      (reset_tap[COLUMN]),
            .slot_start (replay[38]),
            .rep_valid  (replay[37]),
            .rep_index  (replay[36:32]),
            .rep_data   (replay[31:0]),
            .cfg_sel    (selected),
            .cfg_we     (config_bus[46]),
            .cfg_re     (config_bus[45]),
            .cfg_addr   (config_bus[40:32]),
            .cfg_wdata  (config_bus[31:0]),
            .bist_mode  (bist_bus[21]),
            .bist_we    (bist_bus[20]),
            .bist_re    (bist_bus[19]),
            .bist_waddr (bist_bus[18:11]),
            .bist_raddr (bist_bus[10:3]),
            .bist_wdata (bist_bus[2]),
            .bist_rexp  (bist_bus[1]),
            .bist_clear (bist_bus[0]),
            .stream_go  (stream_go[engine]),
            .res_valid  (res_valid[engine]),
            .res_ok     (res_ok[engine]),
            .res_weight (res_weight[engine]),
            .res_unsat  (res_unsat[engine]),
            .cand_valid (cand_valid[engine]),
            .cand_last  (cand_last[engine]),
            .cand_data  (cand_data[engine]),
            .scan_en    (scan_en),
            .test_mode  (test_mode),
            .scan_in    (chain_in[3*engine +: 3]),
            .scan_out   (chain_out[3*engine +: 3])
        );
    end

    // ----------------------------------------------------------------------
    // Selector and corrections, east end
    // ----------------------------------------------------------------------

    rimu_selector u_selector (
        .clk         (clk),
        .rst_n       (east_rst_n),
        .res_valid   (res_valid),
        .res_ok      (res_ok),
        .res_weight  (res_weight),
        .res_unsat   (res_unsat),
        .stream_go   (stream_go),
        .cand_valid  (cand_valid),
        .cand_last   (cand_last),
        .cand_data   (cand_data),
        .read_mask   (read_mask),
        .window_sent (window_sent),
        .corr_valid  (corr_valid),
        .corr_data   (corr_data),
        .corr_last   (corr_last),
        .corr_ok     (corr_ok)
    );

    // ----------------------------------------------------------------------
    // Scan chains
    // ----------------------------------------------------------------------

    // Chain 3e + k runs through engine e's chain k. With SERIAL set, each
    // chain after the first is fed from the one before, giving one chain
    // from scan_in[0] to scan_out[23].
    assign chain_in[0] = scan_in[0];

    for (genvar chain = 1; chain < 24; chain++) begin : g_chain
        assign chain_in[chain] = scan_serial ? chain_out[chain-1] : scan_in[chain];
    end

    assign scan_out = chain_out;

endmodule
