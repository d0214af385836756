// ============================================================================
// victim_select.v -- B0 victim select, mapped alone for the ECO
// ============================================================================

// The ECO splices this netlist onto copies of the step register's priority
// fields and onto the round-robin pointer. Their scan flops have QN only, so
// every port is inverted.
module victim_select (
    input  wire [15:0] priority_n,
    input  wire [3:0]  round_robin_n,
    input  wire        policy_n,
    output wire [3:0]  victim_n
);

    wire [15:0] step_priority;
    wire [3:0]  round_robin;
    wire [15:0] higher;
    wire [15:0] term;
    wire [3:0]  policy_victim;
    wire [3:0]  victim;

    assign step_priority = ~priority_n;
    assign round_robin   = ~round_robin_n;

    // higher[w*4+k]: way k has a higher priority than way w
    genvar way;
    genvar other;
    generate
        for (way = 0; way < 4; way = way + 1) begin : compare_way
            for (other = 0; other < 4; other = other + 1) begin : compare_other
                assign higher[way*4+other] = step_priority[way*4 +: 4] < step_priority[other*4 +: 4];
            end
        end
    endgenerate

    // The RTL's select (first lowest way from the pointer's way onwards) is
    // split by the pointer's distance d behind way w. Way w is then the
    // victim when the d ways between the pointer and it are all higher and
    // no other way is lower, so the compares feed a single AND-OR level.
    genvar distance;
    generate
        for (way = 0; way < 4; way = way + 1) begin : policy_way
            for (distance = 0; distance < 4; distance = distance + 1) begin : policy_distance
                assign term[way*4+distance] = round_robin[(way+4-distance)%4]
                    & (distance >= 3 ? higher[way*4+(way+1)%4] : ~higher[((way+1)%4)*4+way])
                    & (distance >= 2 ? higher[way*4+(way+2)%4] : ~higher[((way+2)%4)*4+way])
                    & (distance >= 1 ? higher[way*4+(way+3)%4] : ~higher[((way+3)%4)*4+way]);
            end
            assign policy_victim[way] = |term[way*4 +: 4];
        end
    endgenerate

    assign victim   = policy_n ? round_robin : policy_victim;
    assign victim_n = ~victim;

endmodule
