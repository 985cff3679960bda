// DAC output bank

module dpc_output_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [511:0] lane_sel,
    input  wire [79:0]  lane_bin,
    output reg  [511:0] dac_sel,
    output reg  [79:0]  dac_bin
);

    // T3 bank, reset to the mute word for pointer 0 (cells 32 to 63 on)
    always @(posedge clk) begin
        if (!rst_n) begin
            dac_sel <= {8{64'hFFFF_FFFF_0000_0000}};
            dac_bin <= 80'd0;
        end else begin
            dac_sel <= lane_sel;
            dac_bin <= lane_bin;
        end
    end

endmodule
