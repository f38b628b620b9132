// Plain models of the kit pads and clock gate for simulators that cannot take the kit's own.
module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);
    reg enable;

    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
