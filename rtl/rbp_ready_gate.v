// Port gate of s_axis_tready, a kit cell so that synthesis keeps s_axis_tlast one gate from the port.
module rbp_ready_gate (
    input  wire last,
    input  wire inner_n,
    input  wire any_n,
    output wire ready
);

    // The path from s_axis_tlast has 64.6 ps at SS between the two port budgets, so the gate is
    // the fastest threshold voltage. ready = ~((last | inner_n) & any_n)
    OAI21x1_ASAP7_75t_SL u_cell (
        .A1 (last),
        .A2 (inner_n),
        .B  (any_n),
        .Y  (ready)
    );

endmodule
