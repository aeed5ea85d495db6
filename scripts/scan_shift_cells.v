// Clock gate model for the scan shift simulation

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    reg enable;

    // Hold the enable while the clock is high
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
