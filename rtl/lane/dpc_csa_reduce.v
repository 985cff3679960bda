// Carry-save reduction over several levels

module dpc_csa_reduce #(
    parameter integer ROWS_IN  = 6,
    parameter integer ROWS_OUT = 4,
    parameter integer WIDTH    = 17
) (
    input  wire [ROWS_IN*WIDTH-1:0]  rows_in,
    output wire [ROWS_OUT*WIDTH-1:0] rows_out
);

    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1)
                rows_after = 2 * (rows_after / 3) + rows_after % 3;
        end
    endfunction

    function integer level_count;
        input integer rows;
        input integer target;
        integer level;
        begin
            level_count = 0;
            for (level = 0; level < 32; level = level + 1)
                if (rows_after(rows, level) > target)
                    level_count = level + 1;
        end
    endfunction

    // ROWS_OUT must be a row count that the level sequence reaches exactly
    localparam integer LEVELS = level_count(ROWS_IN, ROWS_OUT);

    genvar level;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : stage
            localparam integer ROWS = rows_after(ROWS_IN, level);
            localparam integer NEXT = rows_after(ROWS_IN, level + 1);
            wire [NEXT*WIDTH-1:0] rows_next;

            if (level == 0) begin : first
                dpc_csa_level #(.ROWS_IN(ROWS), .WIDTH(WIDTH)) u_level (
                    .rows_in  (rows_in),
                    .rows_out (rows_next)
                );
            end else begin : later
                dpc_csa_level #(.ROWS_IN(ROWS), .WIDTH(WIDTH)) u_level (
                    .rows_in  (stage[level-1].rows_next),
                    .rows_out (rows_next)
                );
            end
        end
    endgenerate

    assign rows_out = stage[LEVELS-1].rows_next;

endmodule
