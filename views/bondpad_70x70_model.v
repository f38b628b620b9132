// Behavioural model of the bond pad, bare metal on its pad's output.
module bondpad_70x70 (
    input wire pad
);

endmodule
