// Clock gate

module clock_gate (
    input  logic clock,
    input  logic enable,
    output logic clock_gated
);

    ICGx2_ASAP7_75t_L gate (
        .CLK  (clock),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (clock_gated)
    );

endmodule
