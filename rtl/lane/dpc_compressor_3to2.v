// Carry-save 3:2 compressor

module dpc_compressor_3to2 #(
    parameter integer WIDTH = 17
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    genvar bit_index;

    assign carry[0] = 1'b0;

    generate
        for (bit_index = 0; bit_index < WIDTH - 1; bit_index = bit_index + 1) begin : column
            dpc_full_adder u_adder (
                .a     (a[bit_index]),
                .b     (b[bit_index]),
                .c     (c[bit_index]),
                .sum   (sum[bit_index]),
                .carry (carry[bit_index+1])
            );
        end
    endgenerate

    // Keep only the sum in the top column, because the sum is taken modulo 2^WIDTH
    assign sum[WIDTH-1] = a[WIDTH-1] ^ b[WIDTH-1] ^ c[WIDTH-1];

endmodule
