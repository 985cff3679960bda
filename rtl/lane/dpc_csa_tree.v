// Carry-save tree of the correction

module dpc_csa_tree #(
    parameter integer TERMS = 2,
    parameter integer WIDTH = 17
) (
    input  wire                   clk,
    input  wire [63:0]            on_mask,
    input  wire [63:0]            rise_mask,
    input  wire [63:0]            fall_mask,
    input  wire [64*TERMS*10-1:0] terms,
    input  wire [10:0]            base_word,
    input  wire [22*WIDTH-1:0]    table_rows,
    output reg  [4*WIDTH-1:0]     sum_rows
);

    // Rows per cell: one switching row, and a static row with three terms
    localparam integer SETS = (TERMS == 3) ? 2 : 1;
    localparam integer TERM_ROWS = 64 * SETS + 1;

    // Five 3:2 levels before L3 (65 rows to 10, or 129 to 18)
    localparam integer TERM_ROWS_L3 = (TERMS == 3) ? 18 : 10;
    localparam integer L4_ROWS = TERM_ROWS_L3 + 22;

    // Every row is offset by 512 and every table product by 128 or 512, and this constant removes the offsets
    localparam integer OFFSET_TOTAL = 32768 * SETS + 10240;
    localparam [WIDTH-1:0] OFFSET_ROW = {WIDTH{1'b0}} - OFFSET_TOTAL[WIDTH-1:0];

    wire [TERM_ROWS*WIDTH-1:0]    rows;
    wire [TERM_ROWS_L3*WIDTH-1:0] term_rows_next;
    reg  [TERM_ROWS_L3*WIDTH-1:0] term_rows;
    wire [4*WIDTH-1:0]            sum_rows_next;

    genvar cell_index;

    // Select one switching row per cell
    // The sign bit of each row is inverted, so a cell that does not switch gives the offset 512 alone.
    // With one term per cell a falling cell gives the inverted term, and L2 adds the missing ones to the LSB word.
    generate
        for (cell_index = 0; cell_index < 64; cell_index = cell_index + 1) begin : switching
            wire [9:0] row;

            if (TERMS == 1) begin : signed_term
                wire [9:0] term_value;

                assign term_value = terms[cell_index*10 +: 10];
                assign row[8:0] = (term_value[8:0] & {9{rise_mask[cell_index]}}) | (~term_value[8:0] & {9{fall_mask[cell_index]}});
                assign row[9] = ~((term_value[9] & rise_mask[cell_index]) | (~term_value[9] & fall_mask[cell_index]));
            end else begin : rise_fall_terms
                wire [9:0] rise_term;
                wire [9:0] fall_term;

                assign rise_term = terms[(cell_index*TERMS)*10 +: 10];
                assign fall_term = terms[(cell_index*TERMS+1)*10 +: 10];
                assign row[8:0] = (rise_term[8:0] & {9{rise_mask[cell_index]}}) | (fall_term[8:0] & {9{fall_mask[cell_index]}});
                assign row[9] = ~((rise_term[9] & rise_mask[cell_index]) | (fall_term[9] & fall_mask[cell_index]));
            end

            assign rows[cell_index*WIDTH +: WIDTH] = {{(WIDTH-10){1'b0}}, row};
        end
    endgenerate

    // Select the static row of every cell that is on
    generate
        if (TERMS == 3) begin : static_terms
            for (cell_index = 0; cell_index < 64; cell_index = cell_index + 1) begin : static_row
                wire [9:0] static_term;

                assign static_term = terms[(cell_index*3+2)*10 +: 10];
                assign rows[(64+cell_index)*WIDTH +: WIDTH] = {{(WIDTH-10){1'b0}}, ~(static_term[9] & on_mask[cell_index]), static_term[8:0] & {9{on_mask[cell_index]}}};
            end
        end
    endgenerate

    // Merge the LSB word with the offset constant
    assign rows[(TERM_ROWS-1)*WIDTH +: WIDTH] = OFFSET_ROW + {{(WIDTH-11){1'b0}}, base_word};

    // Reduce the term rows for L3
    dpc_csa_reduce #(.ROWS_IN(TERM_ROWS), .ROWS_OUT(TERM_ROWS_L3), .WIDTH(WIDTH)) u_term_reduce (
        .rows_in  (rows),
        .rows_out (term_rows_next)
    );

    always @(posedge clk)
        term_rows <= term_rows_next;

    // Reduce the term and table rows to four for L4
    dpc_csa_reduce #(.ROWS_IN(L4_ROWS), .ROWS_OUT(4), .WIDTH(WIDTH)) u_sum_reduce (
        .rows_in  ({table_rows, term_rows}),
        .rows_out (sum_rows_next)
    );

    always @(posedge clk)
        sum_rows <= sum_rows_next;

endmodule
