// Vidalia-DPC top level

module vidalia_dpc (
    // Clocks and resets
    input  wire         clk_core,
    input  wire         clk_cfg,
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,

    // Samples
    input  wire [127:0] smp_data,
    input  wire         smp_valid,

    // DAC
    output wire [511:0] dac_sel,
    output wire [79:0]  dac_bin,

    // AXI4-Lite
    input  wire [15:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [15:0]  axi_araddr,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,

    // Test
    input  wire         clk_scan,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [31:0]  scan_in,
    output wire [31:0]  scan_out
);

    // Clock roots
    wire core_clk;
    wire cfg_clk;
    wire prefix_clk;
    wire pointer_clk;
    wire output_clk;

    dpc_clock_mux u_core_clock_mux (
        .clk(clk_core),
        .clk_scan(clk_scan),
        .scan_mode(scan_mode),
        .clk_out(core_clk)
    );

    dpc_clock_mux u_cfg_clock_mux (
        .clk(clk_cfg),
        .clk_scan(clk_scan),
        .scan_mode(scan_mode),
        .clk_out(cfg_clk)
    );

    // Reset synchronizers
    wire core_rst_sync_n;
    wire cfg_rst_sync_n;
    wire core_rst_cfg_n;

    dpc_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .async_rst_n(core_rst_n),
        .rst_n(core_rst_sync_n)
    );

    dpc_reset_sync u_cfg_reset_sync (
        .clk(cfg_clk),
        .async_rst_n(cfg_rst_n),
        .rst_n(cfg_rst_sync_n)
    );

    // Bring the core reset into clk_cfg to block the slave
    dpc_reset_sync u_core_reset_cfg_sync (
        .clk(cfg_clk),
        .async_rst_n(core_rst_n),
        .rst_n(core_rst_cfg_n)
    );

    // Configuration registers
    wire         ctrl_mute;
    wire         cmd_req;
    wire         cmd_table;
    wire         cmd_ack;
    wire [9:0]   term_value;
    wire [5:0]   term_cell;
    wire [1:0]   term_index;
    wire [2:0]   term_lane;
    wire         term_all;
    wire [7:0]   table_row;
    wire [2:0]   table_lane;
    wire         table_all;
    wire [127:0] stage_data;
    wire         run;

    dpc_axi_slave u_axi_slave (
        .clk(cfg_clk),
        .rst_n(cfg_rst_sync_n),
        .core_rst_n(core_rst_cfg_n),
        .axi_awaddr(axi_awaddr),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_wdata(axi_wdata),
        .axi_wstrb(axi_wstrb),
        .axi_wvalid(axi_wvalid),
        .axi_wready(axi_wready),
        .axi_bresp(axi_bresp),
        .axi_bvalid(axi_bvalid),
        .axi_bready(axi_bready),
        .axi_araddr(axi_araddr),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .core_run(run),
        .cmd_ack(cmd_ack),
        .ctrl_mute(ctrl_mute),
        .cmd_req(cmd_req),
        .cmd_table(cmd_table),
        .term_value(term_value),
        .term_cell(term_cell),
        .term_index(term_index),
        .term_lane(term_lane),
        .term_all(term_all),
        .table_row(table_row),
        .table_lane(table_lane),
        .table_all(table_all),
        .stage_data(stage_data)
    );

    // Mute, drain and write control
    wire       mute;
    wire [7:0] cfg_we;
    wire [5:0] cfg_cell;
    wire [1:0] cfg_term;
    wire [9:0] cfg_wdata;
    wire [7:0] ram_load;
    wire [7:0] ram_row;
    wire [7:0] sram_we;
    wire [7:0] sram_ce;

    dpc_config u_config (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .ctrl_mute(ctrl_mute),
        .cmd_req(cmd_req),
        .cmd_table(cmd_table),
        .term_value(term_value),
        .term_cell(term_cell),
        .term_index(term_index),
        .term_lane(term_lane),
        .term_all(term_all),
        .table_row(table_row),
        .table_lane(table_lane),
        .table_all(table_all),
        .cmd_ack(cmd_ack),
        .mute(mute),
        .run(run),
        .cfg_we(cfg_we),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .ram_load(ram_load),
        .ram_row(ram_row),
        .sram_we(sram_we),
        .sram_ce(sram_ce)
    );

    // Hold the bank gates open during reset so that the reset reaches their banks
    wire datapath_enable = run | ~core_rst_sync_n;

    // Gate each datapath bank on its own
    // One gate per bank lets each bank's tree stay inside its own fence,
    // where a single gate for all three needs a tree across the die.
    dpc_clock_gate u_prefix_gate (
        .clk(core_clk),
        .enable(datapath_enable),
        .test_enable(scan_en),
        .gated_clk(prefix_clk)
    );

    dpc_clock_gate u_pointer_gate (
        .clk(core_clk),
        .enable(datapath_enable),
        .test_enable(scan_en),
        .gated_clk(pointer_clk)
    );

    dpc_clock_gate u_output_gate (
        .clk(core_clk),
        .enable(datapath_enable),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    // T1 and T2 banks
    wire [127:0] word;
    wire [5:0]   prev_code;
    wire [41:0]  offset;
    wire [5:0]   sum;
    wire         tag;

    dpc_prefix u_prefix (
        .clk(prefix_clk),
        .mute(mute),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .word(word),
        .prev_code(prev_code),
        .offset(offset),
        .sum(sum),
        .tag(tag)
    );

    wire vector_valid = ~tag;

    // Cell pointer
    wire [47:0] lane_pointer;

    dpc_pointer u_pointer (
        .clk(pointer_clk),
        .rst_n(core_rst_sync_n),
        .offset(offset),
        .sum(sum),
        .lane_pointer(lane_pointer)
    );

    // Lanes
    wire [63:0]   ram_addr;
    wire [1023:0] ram_rdata;
    wire [511:0]  lane_sel;
    wire [79:0]   lane_bin;

    dpc_lane u_lane0 (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .run(run),
        .smp_word(word[15:0]),
        .smp_prev(prev_code),
        .smp_ptr(lane_pointer[5:0]),
        .smp_valid(vector_valid),
        .ram_addr(ram_addr[7:0]),
        .ram_rdata(ram_rdata[127:0]),
        .ram_row(ram_row),
        .ram_load(ram_load[0]),
        .cfg_we(cfg_we[0]),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .dac_sel(lane_sel[63:0]),
        .dac_bin(lane_bin[9:0]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out()
    );

    dpc_lane u_lane1 (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .run(run),
        .smp_word(word[31:16]),
        .smp_prev(word[15:10]),
        .smp_ptr(lane_pointer[11:6]),
        .smp_valid(vector_valid),
        .ram_addr(ram_addr[15:8]),
        .ram_rdata(ram_rdata[255:128]),
        .ram_row(ram_row),
        .ram_load(ram_load[1]),
        .cfg_we(cfg_we[1]),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .dac_sel(lane_sel[127:64]),
        .dac_bin(lane_bin[19:10]),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out()
    );

    dpc_lane u_lane2 (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .run(run),
        .smp_word(word[47:32]),
        .smp_prev(word[31:26]),
        .smp_ptr(lane_pointer[17:12]),
        .smp_valid(vector_valid),
        .ram_addr(ram_addr[23:16]),
        .ram_rdata(ram_rdata[383:256]),
        .ram_row(ram_row),
        .ram_load(ram_load[2]),
        .cfg_we(cfg_we[2]),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .dac_sel(lane_sel[191:128]),
        .dac_bin(lane_bin[29:20]),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out()
    );

    dpc_lane u_lane3 (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .run(run),
        .smp_word(word[63:48]),
        .smp_prev(word[47:42]),
        .smp_ptr(lane_pointer[23:18]),
        .smp_valid(vector_valid),
        .ram_addr(ram_addr[31:24]),
        .ram_rdata(ram_rdata[511:384]),
        .ram_row(ram_row),
        .ram_load(ram_load[3]),
        .cfg_we(cfg_we[3]),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .dac_sel(lane_sel[255:192]),
        .dac_bin(lane_bin[39:30]),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out()
    );

    dpc_lane u_lane4 (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .run(run),
        .smp_word(word[79:64]),
        .smp_prev(word[63:58]),
        .smp_ptr(lane_pointer[29:24]),
        .smp_valid(vector_valid),
        .ram_addr(ram_addr[39:32]),
        .ram_rdata(ram_rdata[639:512]),
        .ram_row(ram_row),
        .ram_load(ram_load[4]),
        .cfg_we(cfg_we[4]),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .dac_sel(lane_sel[319:256]),
        .dac_bin(lane_bin[49:40]),
        .scan_en(scan_en),
        .scan_in(scan_in[19:16]),
        .scan_out()
    );

    dpc_lane u_lane5 (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .run(run),
        .smp_word(word[95:80]),
        .smp_prev(word[79:74]),
        .smp_ptr(lane_pointer[35:30]),
        .smp_valid(vector_valid),
        .ram_addr(ram_addr[47:40]),
        .ram_rdata(ram_rdata[767:640]),
        .ram_row(ram_row),
        .ram_load(ram_load[5]),
        .cfg_we(cfg_we[5]),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .dac_sel(lane_sel[383:320]),
        .dac_bin(lane_bin[59:50]),
        .scan_en(scan_en),
        .scan_in(scan_in[23:20]),
        .scan_out()
    );

    dpc_lane u_lane6 (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .run(run),
        .smp_word(word[111:96]),
        .smp_prev(word[95:90]),
        .smp_ptr(lane_pointer[41:36]),
        .smp_valid(vector_valid),
        .ram_addr(ram_addr[55:48]),
        .ram_rdata(ram_rdata[895:768]),
        .ram_row(ram_row),
        .ram_load(ram_load[6]),
        .cfg_we(cfg_we[6]),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .dac_sel(lane_sel[447:384]),
        .dac_bin(lane_bin[69:60]),
        .scan_en(scan_en),
        .scan_in(scan_in[27:24]),
        .scan_out()
    );

    dpc_lane u_lane7 (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .run(run),
        .smp_word(word[127:112]),
        .smp_prev(word[111:106]),
        .smp_ptr(lane_pointer[47:42]),
        .smp_valid(vector_valid),
        .ram_addr(ram_addr[63:56]),
        .ram_rdata(ram_rdata[1023:896]),
        .ram_row(ram_row),
        .ram_load(ram_load[7]),
        .cfg_we(cfg_we[7]),
        .cfg_cell(cfg_cell),
        .cfg_term(cfg_term),
        .cfg_wdata(cfg_wdata),
        .dac_sel(lane_sel[511:448]),
        .dac_bin(lane_bin[79:70]),
        .scan_en(scan_en),
        .scan_in(scan_in[31:28]),
        .scan_out()
    );

    // Table memories
    dpc_sram u_sram0 (
        .clk(core_clk),
        .ce(sram_ce[0]),
        .we(sram_we[0]),
        .addr(ram_addr[7:0]),
        .wdata(stage_data),
        .test_enable(scan_en),
        .rdata(ram_rdata[127:0])
    );

    dpc_sram u_sram1 (
        .clk(core_clk),
        .ce(sram_ce[1]),
        .we(sram_we[1]),
        .addr(ram_addr[15:8]),
        .wdata(stage_data),
        .test_enable(scan_en),
        .rdata(ram_rdata[255:128])
    );

    dpc_sram u_sram2 (
        .clk(core_clk),
        .ce(sram_ce[2]),
        .we(sram_we[2]),
        .addr(ram_addr[23:16]),
        .wdata(stage_data),
        .test_enable(scan_en),
        .rdata(ram_rdata[383:256])
    );

    dpc_sram u_sram3 (
        .clk(core_clk),
        .ce(sram_ce[3]),
        .we(sram_we[3]),
        .addr(ram_addr[31:24]),
        .wdata(stage_data),
        .test_enable(scan_en),
        .rdata(ram_rdata[511:384])
    );

    dpc_sram u_sram4 (
        .clk(core_clk),
        .ce(sram_ce[4]),
        .we(sram_we[4]),
        .addr(ram_addr[39:32]),
        .wdata(stage_data),
        .test_enable(scan_en),
        .rdata(ram_rdata[639:512])
    );

    dpc_sram u_sram5 (
        .clk(core_clk),
        .ce(sram_ce[5]),
        .we(sram_we[5]),
        .addr(ram_addr[47:40]),
        .wdata(stage_data),
        .test_enable(scan_en),
        .rdata(ram_rdata[767:640])
    );

    dpc_sram u_sram6 (
        .clk(core_clk),
        .ce(sram_ce[6]),
        .we(sram_we[6]),
        .addr(ram_addr[55:48]),
        .wdata(stage_data),
        .test_enable(scan_en),
        .rdata(ram_rdata[895:768])
    );

    dpc_sram u_sram7 (
        .clk(core_clk),
        .ce(sram_ce[7]),
        .we(sram_we[7]),
        .addr(ram_addr[63:56]),
        .wdata(stage_data),
        .test_enable(scan_en),
        .rdata(ram_rdata[1023:896])
    );

    // T3 bank
    dpc_output_bank u_output_bank (
        .clk(output_clk),
        .rst_n(core_rst_sync_n),
        .lane_sel(lane_sel),
        .lane_bin(lane_bin),
        .dac_sel(dac_sel),
        .dac_bin(dac_bin)
    );

    // Drive the chain outputs low until the chains are stitched after placement
    assign scan_out = 32'd0;

endmodule
