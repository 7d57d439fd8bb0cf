// -----------------------------------------------------------------------------
// clock_mux.v    Static two-input clock multiplexer
// -----------------------------------------------------------------------------

module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    // The library has no multiplexer cell, so the clock passes one AO22 whose
    // select only changes with the clocks stopped.
    INVx1_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
