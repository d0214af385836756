// ============================================================================
// first_one.v -- lowest-index request grant
// ============================================================================

module first_one #(
    parameter COUNT = 4
) (
    input  wire [COUNT-1:0] request,
    output wire [COUNT-1:0] grant
);

    assign grant[0] = request[0];

    genvar index;
    generate
        for (index = 1; index < COUNT; index = index + 1) begin : position
            assign grant[index] = request[index] & ~(|request[index-1:0]);
        end
    endgenerate

endmodule
