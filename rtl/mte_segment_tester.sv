// Segment tester

module mte_segment_tester (
    input  logic [11:0] u,
    input  logic [11:0] v,
    input  logic        tested,
    input  logic [11:0] above_edge,
    input  logic [11:0] center_low,
    input  logic [11:0] center_high,
    input  logic [11:0] below_edge,
    input  logic        above_enable,
    input  logic        center_enable,
    input  logic        below_enable,
    output logic        hit_above,
    output logic        hit_center,
    output logic        hit_below
);

    logic u_above;
    logic v_above;
    logic u_over_center;
    logic v_over_center;
    logic u_under_center;
    logic v_under_center;
    logic u_below;
    logic v_below;

    // Compare both end points
    // The segment's low and high ends are not formed. Testing each end point
    // against the edge is equivalent, saves the min-max stage, and lets
    // neighbouring testers share the compares of their common sample.
    assign u_above = (u >= above_edge);
    assign v_above = (v >= above_edge);
    assign u_over_center = (u >= center_low);
    assign v_over_center = (v >= center_low);
    assign u_under_center = (u <= center_high);
    assign v_under_center = (v <= center_high);
    assign u_below = (u <= below_edge);
    assign v_below = (v <= below_edge);

    // Combine region hits
    assign hit_above = tested & above_enable & (u_above | v_above);
    assign hit_center = tested & center_enable & (u_over_center | v_over_center) & (u_under_center | v_under_center);
    assign hit_below = tested & below_enable & (u_below | v_below);

endmodule
