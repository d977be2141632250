// ============================================================================
// carry_save_multiplier.sv -- Signed multiplier with carry-save result
// ============================================================================

module carry_save_multiplier #(
    parameter int A_WIDTH   = 18,
    parameter int B_WIDTH   = 13,
    parameter int OUT_WIDTH = 36
) (
    input  logic [A_WIDTH-1:0]   a,
    input  logic [B_WIDTH-1:0]   b,
    output logic [OUT_WIDTH-1:0] sum,
    output logic [OUT_WIDTH-1:0] carry
);

    // ------------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------------

    // one row for each bit of b, plus the sign correction row
    localparam int ROWS = B_WIDTH + 1;

    function automatic int rows_after(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++)
            count = 2 * (count / 3) + count % 3;
        return count;
    endfunction

    function automatic int level_count(input int rows);
        int count;
        int levels;
        count  = rows;
        levels = 0;
        while (count > 2) begin
            count  = 2 * (count / 3) + count % 3;
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    // Baugh-Wooley form. The sign-weighted partial product bits are
    // inverted and this constant restores their negative weight.
    function automatic logic [OUT_WIDTH-1:0] sign_correction();
        logic [OUT_WIDTH-1:0] value;
        value = '0;
        for (int j = 0; j < B_WIDTH - 1; j++)
            value = value - (OUT_WIDTH'(1) << (A_WIDTH - 1 + j));
        for (int i = 0; i < A_WIDTH - 1; i++)
            value = value - (OUT_WIDTH'(1) << (B_WIDTH - 1 + i));
        return value;
    endfunction

    localparam logic [OUT_WIDTH-1:0] CORRECTION = sign_correction();

    // ------------------------------------------------------------------------
    // Partial products and full-adder rows
    // ------------------------------------------------------------------------

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        logic [OUT_WIDTH-1:0] row [rows_after(ROWS, level)];

        if (level == 0) begin : g_products
            for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
                logic [A_WIDTH-1:0] bits;
                logic [A_WIDTH-1:0] signed_bits;

                assign bits = a & {A_WIDTH{b[j]}};

                if (j < B_WIDTH - 1) begin : g_plain
                    assign signed_bits = {~bits[A_WIDTH-1], bits[A_WIDTH-2:0]};
                end else begin : g_sign
                    assign signed_bits = {bits[A_WIDTH-1], ~bits[A_WIDTH-2:0]};
                end

                assign row[j] = OUT_WIDTH'(signed_bits) << j;
            end

            assign row[B_WIDTH] = CORRECTION;
        end else begin : g_adders
            localparam int IN_ROWS = rows_after(ROWS, level - 1);
            localparam int GROUPS  = IN_ROWS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [OUT_WIDTH-1:0] x;
                logic [OUT_WIDTH-1:0] y;
                logic [OUT_WIDTH-1:0] z;

                assign x = g_level[level-1].row[3*group];
                assign y = g_level[level-1].row[3*group+1];
                assign z = g_level[level-1].row[3*group+2];

                assign row[2*group]   = x ^ y ^ z;
                assign row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (genvar index = 0; index < IN_ROWS % 3; index++) begin : g_pass
                assign row[2*GROUPS+index] = g_level[level-1].row[3*GROUPS+index];
            end
        end
    end

    assign sum   = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];

endmodule
