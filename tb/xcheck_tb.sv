// Vidalia-DPC four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real PERIOD_NS = 0.8889;
    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 64;

    logic         clk_core = 1'b0;
    logic         clk_cfg = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         cfg_rst_n = 1'b1;
    logic [127:0] smp_data = 'x;
    logic         smp_valid = 1'b1;
    wire  [511:0] dac_sel;
    wire  [79:0]  dac_bin;
    wire          axi_awready;
    wire          axi_wready;
    wire  [1:0]   axi_bresp;
    wire          axi_bvalid;
    wire          axi_arready;
    wire  [31:0]  axi_rdata;
    wire  [1:0]   axi_rresp;
    wire          axi_rvalid;
    wire  [31:0]  scan_out;

    int edges = 0;
    int checked = 0;
    int failures = 0;

    vidalia_dpc dut (
        .clk_core   (clk_core),
        .clk_cfg    (clk_cfg),
        .core_rst_n (core_rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .dac_sel    (dac_sel),
        .dac_bin    (dac_bin),
        .axi_awaddr (16'h0000),
        .axi_awvalid(1'b0),
        .axi_awready(axi_awready),
        .axi_wdata  (32'h0),
        .axi_wstrb  (4'h0),
        .axi_wvalid (1'b0),
        .axi_wready (axi_wready),
        .axi_bresp  (axi_bresp),
        .axi_bvalid (axi_bvalid),
        .axi_bready (1'b1),
        .axi_araddr (16'h0000),
        .axi_arvalid(1'b0),
        .axi_arready(axi_arready),
        .axi_rdata  (axi_rdata),
        .axi_rresp  (axi_rresp),
        .axi_rvalid (axi_rvalid),
        .axi_rready (1'b1),
        .clk_scan   (1'b0),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (32'h0),
        .scan_out   (scan_out)
    );

    // Run both clocks from one process so that their edges align
    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk_core = 1'b1;
            clk_cfg = edges % 2 == 0;
            edges++;
            #(PERIOD_NS / 2.0);
            clk_core = 1'b0;
        end
    end

    // Count unknown bits of the control outputs
    function automatic bit unknown();
        return $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                           axi_bresp, axi_rresp, dac_sel, dac_bin, scan_out});
    endfunction

    initial begin
        $display("xcheck: outputs before reset are %s", unknown() ? "unknown" : "known");

        // Assert both resets in a low clock phase, from an unknown state
        #(4.25 * PERIOD_NS);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        $display("xcheck: resets asserted at %0.3f ns for %0d clk_core cycles", $realtime, RESET_CYCLES);

        // Check from the first edge of the reset on
        @(posedge clk_core);
        for (int cycle = 0; cycle < RESET_CYCLES + CHECK_CYCLES; cycle++) begin
            if (cycle == RESET_CYCLES - 1) begin
                #(PERIOD_NS / 4.0);
                core_rst_n = 1'b1;
                cfg_rst_n = 1'b1;
                $display("xcheck: resets released at %0.3f ns, CTRL.MUTE stays 1", $realtime);
            end
            #(PERIOD_NS * 0.4);
            checked++;
            if (unknown()) begin
                failures++;
                if (failures <= 10) begin
                    $display("xcheck: unknown output at %0.3f ns: ready %b%b%b valid %b%b resp %b %b dac_sel[63:0] %h dac_bin %h scan_out %h",
                             $realtime, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                             axi_bresp, axi_rresp, dac_sel[63:0], dac_bin, scan_out);
                end
            end
            @(posedge clk_core);
        end

        if (failures == 0) begin
            $display("xcheck: %0d cycles checked, dac_sel[63:0] %h dac_bin %h", checked, dac_sel[63:0], dac_bin);
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d of %0d cycles with unknown control outputs", failures, checked);
        end
        $finish;
    end

endmodule
