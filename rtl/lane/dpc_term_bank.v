// Per-cell term flops

module dpc_term_bank #(
    parameter integer TERMS = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   cfg_we,
    input  wire [5:0]             cfg_cell,
    input  wire [1:0]             cfg_term,
    input  wire [9:0]             cfg_wdata,
    output wire [64*TERMS*10-1:0] terms
);

    reg        write_enable;
    reg  [5:0] write_cell;
    reg  [1:0] write_term;
    reg  [9:0] write_data;
    wire [9:0] term_next;

    genvar cell_index;
    genvar term;

    // Gate the write-register branch
    // The write bus registers hang off the ungated lane clock so that terms
    // can be written while muted. This gate opens for a write on the bus,
    // for the cycle after it, which clears the registered write, and during
    // reset. In every other cycle the registered write enable would load
    // the 0 that it holds, and the cell, term and data registers are read
    // only in the cycle after a write, when the gate was open.
    wire write_reg_enable;
    wire write_reg_clk;

    assign write_reg_enable = ~rst_n | cfg_we | write_enable;

    dpc_clock_gate u_write_reg_gate (
        .clk         (clk),
        .enable      (write_reg_enable),
        .test_enable (scan_en),
        .gated_clk   (write_reg_clk)
    );

    // Register the write bus
    always @(posedge write_reg_clk) begin
        write_enable <= cfg_we;
        write_cell <= cfg_cell;
        write_term <= cfg_term;
        write_data <= cfg_wdata;
    end

    // Clear every term during reset
    assign term_next = write_data & {10{rst_n}};

    // Gate the whole term branch
    // The term gates hang off the ungated lane clock so that terms can be
    // written while muted. This gate stops their clock pins and the tree
    // that feeds them in every cycle without a pending write, and opens for
    // a registered write or during reset, a superset of every term gate's
    // own enable.
    wire branch_enable;
    wire branch_clk;

    assign branch_enable = ~rst_n | write_enable;

    dpc_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (branch_enable),
        .test_enable (scan_en),
        .gated_clk   (branch_clk)
    );

    // Open the gate of the addressed term, or of every term during reset
    generate
        for (cell_index = 0; cell_index < 64; cell_index = cell_index + 1) begin : cell_terms
            for (term = 0; term < TERMS; term = term + 1) begin : term_flops
                localparam [5:0] CELL_INDEX = cell_index;
                localparam [1:0] TERM_INDEX = term;

                wire       term_enable;
                wire       term_clk;
                reg  [9:0] value;

                assign term_enable = ~rst_n | (write_enable & (write_cell == CELL_INDEX) & (write_term == TERM_INDEX));

                dpc_clock_gate u_gate (
                    .clk         (branch_clk),
                    .enable      (term_enable),
                    .test_enable (scan_en),
                    .gated_clk   (term_clk)
                );

                always @(posedge term_clk)
                    value <= term_next;

                assign terms[(cell_index*TERMS+term)*10 +: 10] = value;
            end
        end
    endgenerate

endmodule
