// ============================================================================
// one_hot_select.v -- AND-OR multiplexer with one-hot select
// ============================================================================

module one_hot_select #(
    parameter COUNT = 4,
    parameter WIDTH = 8
) (
    input  wire [COUNT-1:0]       select,
    input  wire [COUNT*WIDTH-1:0] data,
    output wire [WIDTH-1:0]       selected
);

    // Each output bit is a reduction over one column, so it maps to a
    // balanced OR tree.
    genvar bit_index;
    genvar source;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : column
            wire [COUNT-1:0] slice;
            for (source = 0; source < COUNT; source = source + 1) begin : gather
                assign slice[source] = data[source*WIDTH + bit_index];
            end
            assign selected[bit_index] = |(slice & select);
        end
    endgenerate

endmodule
