// -----------------------------------------------------------------------------
// reset_mux.v    Test-mode bypass of a synchronized reset
// -----------------------------------------------------------------------------

module reset_mux (
    input  wire rst_n_pin,
    input  wire rst_n_sync,
    input  wire test_mode,
    output wire reset
);

    wire reset_pin;
    wire reset_sync;
    wire test_mode_n;

    // The bypass is built from plain cells, as clock_mux is, so that holding
    // test_mode low cuts the pin's path at one AO22 input. Left to synthesis,
    // the mux became one complex gate with a consensus term through which
    // the raw pin still reached the registers with test_mode low.
    INVx1_ASAP7_75t_R u_pin_inv (
        .A (rst_n_pin),
        .Y (reset_pin)
    );

    INVx1_ASAP7_75t_R u_sync_inv (
        .A (rst_n_sync),
        .Y (reset_sync)
    );

    INVx1_ASAP7_75t_R u_select_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (reset_pin),
        .A2 (test_mode),
        .B1 (reset_sync),
        .B2 (test_mode_n),
        .Y  (reset)
    );

endmodule
