// Table term times group count

module dpc_group_select #(
    parameter integer WIDTH = 17
) (
    input  wire                  clk,
    input  wire [127:0]          ram_rdata,
    input  wire [47:0]           group_counts,
    output reg  [22*WIDTH-1:0]   table_rows
);

    wire [32*WIDTH-1:0] products;
    wire [22*WIDTH-1:0] rows_next;

    genvar group;

    // Form two partial products per group
    // The sign bit of each product is inverted, which adds 128 (or 2 x 256) and removes the sign extension.
    // The constant row of the tree takes the offsets out again.
    generate
        for (group = 0; group < 16; group = group + 1) begin : product
            wire [7:0] entry;
            wire       count_one;
            wire       count_two;
            wire       count_four;
            wire [7:0] single;
            wire [8:0] double;

            assign entry = ram_rdata[8*group +: 8];
            assign count_one = group_counts[3*group];
            assign count_two = group_counts[3*group+1];
            assign count_four = group_counts[3*group+2];

            // Select the entry for a count of one
            assign single[6:0] = entry[6:0] & {7{count_one}};
            assign single[7] = ~(entry[7] & count_one);

            // Select the entry or twice it, weighted by two, for a count of two or four
            assign double[7:0] = (entry[7:0] & {8{count_two}}) | ({entry[6:0], 1'b0} & {8{count_four}});
            assign double[8] = ~(entry[7] & (count_two | count_four));

            assign products[(2*group)*WIDTH +: WIDTH] = {{(WIDTH-8){1'b0}}, single};
            assign products[(2*group+1)*WIDTH +: WIDTH] = {{(WIDTH-10){1'b0}}, double, 1'b0};
        end
    endgenerate

    // Compress one level before L3, because this path starts at the memory's read data
    dpc_csa_level #(.ROWS_IN(32), .WIDTH(WIDTH)) u_level (
        .rows_in  (products),
        .rows_out (rows_next)
    );

    always @(posedge clk)
        table_rows <= rows_next;

endmodule
