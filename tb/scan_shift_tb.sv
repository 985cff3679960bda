// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_LANE
    localparam int CHAINS = 4;
`else
    localparam int CHAINS = 32;
`endif

    localparam real PERIOD_NS = 4.0;

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    int cycles = 0;
    int seed = 1;
    string trace_file = "scan_shift.trace";
    int trace;

    // Hold every functional input still in shift mode
`ifdef SCAN_LANE
    dpc_lane dut (
        .clk(clock), .rst_n(1'b1), .run(1'b0),
        .smp_word(16'h8000), .smp_prev(6'd32), .smp_ptr(6'd0), .smp_valid(1'b0),
        .ram_addr(), .ram_rdata(128'd0), .ram_row(8'd0), .ram_load(1'b0),
        .cfg_we(1'b0), .cfg_cell(6'd0), .cfg_term(2'd0), .cfg_wdata(10'd0),
        .dac_sel(), .dac_bin(),
        .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`else
    vidalia_dpc dut (
        .clk_core(1'b0), .clk_cfg(1'b0), .core_rst_n(1'b1), .cfg_rst_n(1'b1),
        .smp_data(128'd0), .smp_valid(1'b0), .dac_sel(), .dac_bin(),
        .axi_awaddr(16'd0), .axi_awvalid(1'b0), .axi_awready(),
        .axi_wdata(32'd0), .axi_wstrb(4'd0), .axi_wvalid(1'b0), .axi_wready(),
        .axi_bresp(), .axi_bvalid(), .axi_bready(1'b0),
        .axi_araddr(16'd0), .axi_arvalid(1'b0), .axi_arready(),
        .axi_rdata(), .axi_rresp(), .axi_rvalid(), .axi_rready(1'b0),
        .clk_scan(clock), .scan_mode(1'b1), .scan_en(1'b1),
        .scan_in(scan_in), .scan_out(scan_out)
    );
`endif

    always #(PERIOD_NS / 2) clock = ~clock;

    // Shift a random pattern and record both ends of every chain
    // The output is sampled just before each rising edge, so a chain of N
    // flops shows the bit driven at edge t at edge t + N.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
            $display("SCAN FAIL: no +cycles=N given");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trace=%s", trace_file));
        trace = $fopen(trace_file, "w");
        if (trace == 0) begin
            $display("SCAN FAIL: cannot open %s", trace_file);
            $finish;
        end
        void'($urandom(seed));
        $display("scan_shift_tb: shifting %0d cycles through %0d chains", cycles, CHAINS);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = $urandom_range(1, 0);
            end
            #(PERIOD_NS / 2 - 0.1);
            $fdisplay(trace, "%b %b", scan_in, scan_out);
            if (cycle % 500 == 0) begin
                $display("scan_shift_tb: cycle %0d", cycle);
            end
        end
        $fclose(trace);
        $display("scan_shift_tb: done");
        $finish;
    end

endmodule
