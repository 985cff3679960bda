// Lane input stage

module dpc_lane_input (
    input  wire        clk,
    input  wire        datapath_clk,
    input  wire        rst_n,
    input  wire        run,
    input  wire        scan_en,
    input  wire [15:0] smp_word,
    input  wire [5:0]  smp_prev,
    input  wire [5:0]  smp_ptr,
    input  wire        smp_valid,
    input  wire [7:0]  ram_row,
    input  wire        ram_load,
    output reg  [7:0]  ram_addr,
    output reg  [5:0]  code,
    output reg  [9:0]  lsb_word,
    output reg  [5:0]  prev_code,
    output reg  [5:0]  pointer,
    output reg         tag
);

    wire row_enable;
    wire row_clk;

    // Gate the table row register
    assign row_enable = run | ram_load | ~rst_n;

    dpc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    // Take the row of a table write, else the sample's row
    always @(posedge row_clk) begin
        if (ram_load)
            ram_addr <= ram_row;
        else
            ram_addr <= smp_word[15:8];
    end

    // Reset to the mute vector at pointer 0
    always @(posedge datapath_clk) begin
        if (!rst_n) begin
            code <= 6'd32;
            pointer <= 6'd0;
            tag <= 1'b1;
        end else begin
            code <= smp_word[15:10];
            pointer <= smp_ptr;
            tag <= ~smp_valid;
        end
    end

    always @(posedge datapath_clk) begin
        lsb_word <= smp_word[9:0];
        prev_code <= smp_prev;
    end

endmodule
