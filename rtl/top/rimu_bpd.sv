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

    // Ring node reset, released on the second ring_clk edge
    rimu_reset_sync u_ring_reset_sync (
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

    // TAP reset, released on the second tck edge
    logic tap_rst_n;

    rimu_reset_sync u_tap_reset_sync (
        .clk         (tck),
        .async_rst_n (trst_n),
        .test_mode   (test_mode),
        .rst_n       (tap_rst_n)
    );

    rimu_tap u_tap (
        .tck           (tck),
        .trst_n        (tap_rst_n),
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

    // Engine select, decoded once per column from the configuration tap
    logic [7:0] engine_selected;

    for (genvar engine = 0; engine < 8; engine++) begin : g_select
        assign engine_selected[engine] = config_tap[3 - engine % 4][44]
                                       | (config_tap[3 - engine % 4][43:41] == 3'(engine));
    end

    // Engine e sits in column e mod 4, south row for e < 4
    rimu_engine u_engine_0 (
        .clk        (clk),
        .rst_n      (reset_tap[0]),
        .slot_start (replay_tap[0][38]),
        .rep_valid  (replay_tap[0][37]),
        .rep_index  (replay_tap[0][36:32]),
        .rep_data   (replay_tap[0][31:0]),
        .cfg_sel    (engine_selected[0]),
        .cfg_we     (config_tap[3][46]),
        .cfg_re     (config_tap[3][45]),
        .cfg_addr   (config_tap[3][40:32]),
        .cfg_wdata  (config_tap[3][31:0]),
        .bist_mode  (bist_tap[3][21]),
        .bist_we    (bist_tap[3][20]),
        .bist_re    (bist_tap[3][19]),
        .bist_waddr (bist_tap[3][18:11]),
        .bist_raddr (bist_tap[3][10:3]),
        .bist_wdata (bist_tap[3][2]),
        .bist_rexp  (bist_tap[3][1]),
        .bist_clear (bist_tap[3][0]),
        .stream_go  (stream_go[0]),
        .res_valid  (res_valid[0]),
        .res_ok     (res_ok[0]),
        .res_weight (res_weight[0]),
        .res_unsat  (res_unsat[0]),
        .cand_valid (cand_valid[0]),
        .cand_last  (cand_last[0]),
        .cand_data  (cand_data[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_in[2:0]),
        .scan_out   (chain_out[2:0])
    );

    rimu_engine u_engine_1 (
        .clk        (clk),
        .rst_n      (reset_tap[1]),
        .slot_start (replay_tap[1][38]),
        .rep_valid  (replay_tap[1][37]),
        .rep_index  (replay_tap[1][36:32]),
        .rep_data   (replay_tap[1][31:0]),
        .cfg_sel    (engine_selected[1]),
        .cfg_we     (config_tap[2][46]),
        .cfg_re     (config_tap[2][45]),
        .cfg_addr   (config_tap[2][40:32]),
        .cfg_wdata  (config_tap[2][31:0]),
        .bist_mode  (bist_tap[2][21]),
        .bist_we    (bist_tap[2][20]),
        .bist_re    (bist_tap[2][19]),
        .bist_waddr (bist_tap[2][18:11]),
        .bist_raddr (bist_tap[2][10:3]),
        .bist_wdata (bist_tap[2][2]),
        .bist_rexp  (bist_tap[2][1]),
        .bist_clear (bist_tap[2][0]),
        .stream_go  (stream_go[1]),
        .res_valid  (res_valid[1]),
        .res_ok     (res_ok[1]),
        .res_weight (res_weight[1]),
        .res_unsat  (res_unsat[1]),
        .cand_valid (cand_valid[1]),
        .cand_last  (cand_last[1]),
        .cand_data  (cand_data[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_in[5:3]),
        .scan_out   (chain_out[5:3])
    );

    rimu_engine u_engine_2 (
        .clk        (clk),
        .rst_n      (reset_tap[2]),
        .slot_start (replay_tap[2][38]),
        .rep_valid  (replay_tap[2][37]),
        .rep_index  (replay_tap[2][36:32]),
        .rep_data   (replay_tap[2][31:0]),
        .cfg_sel    (engine_selected[2]),
        .cfg_we     (config_tap[1][46]),
        .cfg_re     (config_tap[1][45]),
        .cfg_addr   (config_tap[1][40:32]),
        .cfg_wdata  (config_tap[1][31:0]),
        .bist_mode  (bist_tap[1][21]),
        .bist_we    (bist_tap[1][20]),
        .bist_re    (bist_tap[1][19]),
        .bist_waddr (bist_tap[1][18:11]),
        .bist_raddr (bist_tap[1][10:3]),
        .bist_wdata (bist_tap[1][2]),
        .bist_rexp  (bist_tap[1][1]),
        .bist_clear (bist_tap[1][0]),
        .stream_go  (stream_go[2]),
        .res_valid  (res_valid[2]),
        .res_ok     (res_ok[2]),
        .res_weight (res_weight[2]),
        .res_unsat  (res_unsat[2]),
        .cand_valid (cand_valid[2]),
        .cand_last  (cand_last[2]),
        .cand_data  (cand_data[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_in[8:6]),
        .scan_out   (chain_out[8:6])
    );

    rimu_engine u_engine_3 (
        .clk        (clk),
        .rst_n      (reset_tap[3]),
        .slot_start (replay_tap[3][38]),
        .rep_valid  (replay_tap[3][37]),
        .rep_index  (replay_tap[3][36:32]),
        .rep_data   (replay_tap[3][31:0]),
        .cfg_sel    (engine_selected[3]),
        .cfg_we     (config_tap[0][46]),
        .cfg_re     (config_tap[0][45]),
        .cfg_addr   (config_tap[0][40:32]),
        .cfg_wdata  (config_tap[0][31:0]),
        .bist_mode  (bist_tap[0][21]),
        .bist_we    (bist_tap[0][20]),
        .bist_re    (bist_tap[0][19]),
        .bist_waddr (bist_tap[0][18:11]),
        .bist_raddr (bist_tap[0][10:3]),
        .bist_wdata (bist_tap[0][2]),
        .bist_rexp  (bist_tap[0][1]),
        .bist_clear (bist_tap[0][0]),
        .stream_go  (stream_go[3]),
        .res_valid  (res_valid[3]),
        .res_ok     (res_ok[3]),
        .res_weight (res_weight[3]),
        .res_unsat  (res_unsat[3]),
        .cand_valid (cand_valid[3]),
        .cand_last  (cand_last[3]),
        .cand_data  (cand_data[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_in[11:9]),
        .scan_out   (chain_out[11:9])
    );

    rimu_engine u_engine_4 (
        .clk        (clk),
        .rst_n      (reset_tap[0]),
        .slot_start (replay_tap[0][38]),
        .rep_valid  (replay_tap[0][37]),
        .rep_index  (replay_tap[0][36:32]),
        .rep_data   (replay_tap[0][31:0]),
        .cfg_sel    (engine_selected[4]),
        .cfg_we     (config_tap[3][46]),
        .cfg_re     (config_tap[3][45]),
        .cfg_addr   (config_tap[3][40:32]),
        .cfg_wdata  (config_tap[3][31:0]),
        .bist_mode  (bist_tap[3][21]),
        .bist_we    (bist_tap[3][20]),
        .bist_re    (bist_tap[3][19]),
        .bist_waddr (bist_tap[3][18:11]),
        .bist_raddr (bist_tap[3][10:3]),
        .bist_wdata (bist_tap[3][2]),
        .bist_rexp  (bist_tap[3][1]),
        .bist_clear (bist_tap[3][0]),
        .stream_go  (stream_go[4]),
        .res_valid  (res_valid[4]),
        .res_ok     (res_ok[4]),
        .res_weight (res_weight[4]),
        .res_unsat  (res_unsat[4]),
        .cand_valid (cand_valid[4]),
        .cand_last  (cand_last[4]),
        .cand_data  (cand_data[4]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_in[14:12]),
        .scan_out   (chain_out[14:12])
    );

    rimu_engine u_engine_5 (
        .clk        (clk),
        .rst_n      (reset_tap[1]),
        .slot_start (replay_tap[1][38]),
        .rep_valid  (replay_tap[1][37]),
        .rep_index  (replay_tap[1][36:32]),
        .rep_data   (replay_tap[1][31:0]),
        .cfg_sel    (engine_selected[5]),
        .cfg_we     (config_tap[2][46]),
        .cfg_re     (config_tap[2][45]),
        .cfg_addr   (config_tap[2][40:32]),
        .cfg_wdata  (config_tap[2][31:0]),
        .bist_mode  (bist_tap[2][21]),
        .bist_we    (bist_tap[2][20]),
        .bist_re    (bist_tap[2][19]),
        .bist_waddr (bist_tap[2][18:11]),
        .bist_raddr (bist_tap[2][10:3]),
        .bist_wdata (bist_tap[2][2]),
        .bist_rexp  (bist_tap[2][1]),
        .bist_clear (bist_tap[2][0]),
        .stream_go  (stream_go[5]),
        .res_valid  (res_valid[5]),
        .res_ok     (res_ok[5]),
        .res_weight (res_weight[5]),
        .res_unsat  (res_unsat[5]),
        .cand_valid (cand_valid[5]),
        .cand_last  (cand_last[5]),
        .cand_data  (cand_data[5]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_in[17:15]),
        .scan_out   (chain_out[17:15])
    );

    rimu_engine u_engine_6 (
        .clk        (clk),
        .rst_n      (reset_tap[2]),
        .slot_start (replay_tap[2][38]),
        .rep_valid  (replay_tap[2][37]),
        .rep_index  (replay_tap[2][36:32]),
        .rep_data   (replay_tap[2][31:0]),
        .cfg_sel    (engine_selected[6]),
        .cfg_we     (config_tap[1][46]),
        .cfg_re     (config_tap[1][45]),
        .cfg_addr   (config_tap[1][40:32]),
        .cfg_wdata  (config_tap[1][31:0]),
        .bist_mode  (bist_tap[1][21]),
        .bist_we    (bist_tap[1][20]),
        .bist_re    (bist_tap[1][19]),
        .bist_waddr (bist_tap[1][18:11]),
        .bist_raddr (bist_tap[1][10:3]),
        .bist_wdata (bist_tap[1][2]),
        .bist_rexp  (bist_tap[1][1]),
        .bist_clear (bist_tap[1][0]),
        .stream_go  (stream_go[6]),
        .res_valid  (res_valid[6]),
        .res_ok     (res_ok[6]),
        .res_weight (res_weight[6]),
        .res_unsat  (res_unsat[6]),
        .cand_valid (cand_valid[6]),
        .cand_last  (cand_last[6]),
        .cand_data  (cand_data[6]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_in[20:18]),
        .scan_out   (chain_out[20:18])
    );

    rimu_engine u_engine_7 (
        .clk        (clk),
        .rst_n      (reset_tap[3]),
        .slot_start (replay_tap[3][38]),
        .rep_valid  (replay_tap[3][37]),
        .rep_index  (replay_tap[3][36:32]),
        .rep_data   (replay_tap[3][31:0]),
        .cfg_sel    (engine_selected[7]),
        .cfg_we     (config_tap[0][46]),
        .cfg_re     (config_tap[0][45]),
        .cfg_addr   (config_tap[0][40:32]),
        .cfg_wdata  (config_tap[0][31:0]),
        .bist_mode  (bist_tap[0][21]),
        .bist_we    (bist_tap[0][20]),
        .bist_re    (bist_tap[0][19]),
        .bist_waddr (bist_tap[0][18:11]),
        .bist_raddr (bist_tap[0][10:3]),
        .bist_wdata (bist_tap[0][2]),
        .bist_rexp  (bist_tap[0][1]),
        .bist_clear (bist_tap[0][0]),
        .stream_go  (stream_go[7]),
        .res_valid  (res_valid[7]),
        .res_ok     (res_ok[7]),
        .res_weight (res_weight[7]),
        .res_unsat  (res_unsat[7]),
        .cand_valid (cand_valid[7]),
        .cand_last  (cand_last[7]),
        .cand_data  (cand_data[7]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_in[23:21]),
        .scan_out   (chain_out[23:21])
    );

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
