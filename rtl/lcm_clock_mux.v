// Brunig-LCM ring clock mux

module lcm_clock_mux (
    input  clk_functional,
    input  clk_test,
    input  select_test,
    output clk_out
);

    wire select_functional;

    // Invert the test select
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select_test),
        .Y (select_functional)
    );

    // Pick the test or functional clock
    AO22x1_ASAP7_75t_R u_mux (
        .A1 (clk_test),
        .A2 (select_test),
        .B1 (clk_functional),
        .B2 (select_functional),
        .Y  (clk_out)
    );

endmodule
