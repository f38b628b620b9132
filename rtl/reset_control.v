// Reset synchronizers for the three clock domains and the far-side reset levels.
module reset_control (
    input  wire clk_core,
    input  wire clk_adc,
    input  wire clk_ring,
    input  wire rst_core_n,
    input  wire rst_adc_n,
    input  wire rst_ring_n,
    input  wire test_mode,
    output wire core_rst_n,
    output wire adc_rst_n,
    output wire ring_rst_n,
    output wire core_adc_down,
    output wire core_ring_down,
    output wire adc_core_down,
    output wire ring_core_down
);

    // OWN-DOMAIN RESETS
    // In test mode the pins reach the flops directly, so the tester controls every reset.
    // The bypass is an OR rather than a multiplexer, which is the same function because a low
    // pin also clears its synchronizer, and it leaves no select that could glitch the clears.
    wire core_release;
    wire adc_release;
    wire ring_release;

    sync_2ff u_core_release (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (1'b1),
        .q     (core_release)
    );

    sync_2ff u_adc_release (
        .clk   (clk_adc),
        .rst_n (rst_adc_n),
        .d     (1'b1),
        .q     (adc_release)
    );

    sync_2ff u_ring_release (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (1'b1),
        .q     (ring_release)
    );

    assign core_rst_n = core_release | (test_mode & rst_core_n);
    assign adc_rst_n = adc_release | (test_mode & rst_adc_n);
    assign ring_rst_n = ring_release | (test_mode & rst_ring_n);

    // FAR-SIDE RESETS
    // Each far pin is synchronized as an up level that clears with the own reset, so the down
    // outputs change only at the receiving clock and read as down until both sides run.
    // The kit has no flop with an asynchronous set, hence the inversion after the synchronizer.
    wire core_adc_up;
    wire core_ring_up;
    wire adc_core_up;
    wire ring_core_up;

    sync_2ff u_core_adc_up (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (rst_adc_n),
        .q     (core_adc_up)
    );

    sync_2ff u_core_ring_up (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (rst_ring_n),
        .q     (core_ring_up)
    );

    sync_2ff u_adc_core_up (
        .clk   (clk_adc),
        .rst_n (adc_rst_n),
        .d     (rst_core_n),
        .q     (adc_core_up)
    );

    sync_2ff u_ring_core_up (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (rst_core_n),
        .q     (ring_core_up)
    );

    assign core_adc_down = ~core_adc_up;
    assign core_ring_down = ~core_ring_up;
    assign adc_core_down = ~adc_core_up;
    assign ring_core_down = ~ring_core_up;

endmodule
