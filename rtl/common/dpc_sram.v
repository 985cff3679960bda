// Table memory wrapper
// The memory's clock pin draws its charge on every edge, whether or not
// the memory is enabled, so the clock reaches the memory through a gate
// that opens only in the cycles in which ce is high. An edge with ce low
// writes no row and reads none, so the gate changes no write and no read
// that the lanes take; the read data then hold the last row read.

module dpc_sram (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    input  wire         test_enable,
    output wire [127:0] rdata
);

    wire ram_clk;

    dpc_clock_gate u_clock_gate (
        .clk(clk),
        .enable(ce),
        .test_enable(test_enable),
        .gated_clk(ram_clk)
    );

    fakeram_256x128 u_ram (
        .clk(ram_clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
