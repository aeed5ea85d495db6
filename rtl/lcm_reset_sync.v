// Brunig-LCM reset synchronizer

module lcm_reset_sync (
    input  clk,
    input  reset_n_async,
    output reset,
    output reset_n_synced,
    output ready_allow
);

    reg s1;
    reg s2;
    reg s3;

    always @(posedge clk) begin
        s1 <= reset_n_async;
        s2 <= s1;
        s3 <= s2;
    end

    assign reset = ~s3;

    assign reset_n_synced = s3;

    // Take the readies from the second stage so they lead the reset by one edge
    assign ready_allow = s2 & s3;

endmodule
