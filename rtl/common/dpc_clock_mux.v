// Scan clock select

module dpc_clock_mux (
    input  wire clk,
    input  wire clk_scan,
    input  wire scan_mode,
    output wire clk_out
);

    wire functional_select;

    // Invert the static mode select
    INVx1_ASAP7_75t_L u_select (
        .A(scan_mode),
        .Y(functional_select)
    );

    // Select the root clock
    AO22x2_ASAP7_75t_L u_mux (
        .A1(clk),
        .A2(functional_select),
        .B1(clk_scan),
        .B2(scan_mode),
        .Y(clk_out)
    );

endmodule
