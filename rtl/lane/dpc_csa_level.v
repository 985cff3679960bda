// Carry-save reduction level

module dpc_csa_level #(
    parameter integer ROWS_IN = 3,
    parameter integer WIDTH   = 17
) (
    input  wire [ROWS_IN*WIDTH-1:0]                         rows_in,
    output wire [(2*(ROWS_IN/3)+ROWS_IN%3)*WIDTH-1:0]       rows_out
);

    localparam integer GROUPS = ROWS_IN / 3;
    localparam integer PASSED = ROWS_IN % 3;

    genvar group;
    genvar row;

    // Compress each group of three rows into a sum row and a carry row
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : triple
            dpc_compressor_3to2 #(.WIDTH(WIDTH)) u_compressor (
                .a     (rows_in[(3*group+0)*WIDTH +: WIDTH]),
                .b     (rows_in[(3*group+1)*WIDTH +: WIDTH]),
                .c     (rows_in[(3*group+2)*WIDTH +: WIDTH]),
                .sum   (rows_out[(2*group+0)*WIDTH +: WIDTH]),
                .carry (rows_out[(2*group+1)*WIDTH +: WIDTH])
            );
        end
    endgenerate

    // Pass the leftover rows to the next level
    generate
        for (row = 0; row < PASSED; row = row + 1) begin : leftover
            assign rows_out[(2*GROUPS+row)*WIDTH +: WIDTH] = rows_in[(3*GROUPS+row)*WIDTH +: WIDTH];
        end
    endgenerate

endmodule
