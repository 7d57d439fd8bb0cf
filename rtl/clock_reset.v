// -----------------------------------------------------------------------------
// clock_reset.v    Reset synchronizers and ring test clock mux
// -----------------------------------------------------------------------------

module clock_reset (
    input  wire core_clk,
    input  wire ring_clk,
    input  wire core_rst_n,
    input  wire ring_rst_n,
    input  wire test_mode,
    output wire ring_domain_clk,
    output wire core_reset,
    output wire ring_reset
);

    wire core_rst_n_sync;
    wire ring_rst_n_sync;

    // Ring domain clock
    clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (ring_domain_clk)
    );

    // Reset synchronizers
    sync_2ff u_core_reset_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (core_rst_n),
        .q   (core_rst_n_sync)
    );

    sync_2ff u_ring_reset_sync (
        .clk (ring_domain_clk),
        .rst (1'b0),
        .d   (ring_rst_n),
        .q   (ring_rst_n_sync)
    );

    // Test mode bypass: the pin in test mode, the synchronizer otherwise
    reset_mux u_core_reset_mux (
        .rst_n_pin  (core_rst_n),
        .rst_n_sync (core_rst_n_sync),
        .test_mode  (test_mode),
        .reset      (core_reset)
    );

    reset_mux u_ring_reset_mux (
        .rst_n_pin  (ring_rst_n),
        .rst_n_sync (ring_rst_n_sync),
        .test_mode  (test_mode),
        .reset      (ring_reset)
    );

endmodule
