// Compares a destination of a qualified crossing with the same destination in a reference copy of the design.
`timescale 1ns / 1ps

module crossing_stability_probe #(
    parameter int    WIDTH = 1,
    parameter string CROSSING = "",
    parameter string NAME = ""
) (
    input wire             clk,
    input wire             qualifier,
    input wire [WIDTH-1:0] value,      // design with the source made unknown
    input wire [WIDTH-1:0] reference   // the same design without it
);

    logic   last_qualifier = 1'b0;
    longint low_samples = 0;           // qualifier low with some reference bit known
    longint unknown_samples = 0;
    int     events = 0;

    // Samples are taken mid-cycle, when a register has settled after its edge and a gate enable or memory
    // input already stands for the next edge.
    always @(negedge clk) begin
        logic [WIDTH-1:0] unknown;
        logic [WIDTH-1:0] differs;
        logic             seen;

        unknown = '0;
        differs = '0;
        seen = !$isunknown(reference);
        if (value !== reference || !seen) begin
            for (int i = 0; i < WIDTH; i++) begin
                if (!$isunknown(reference[i])) begin
                    seen = 1'b1;
                    if ($isunknown(value[i]))
                        unknown[i] = 1'b1;
                    else if (value[i] != reference[i])
                        differs[i] = 1'b1;
                end
            end
        end

        if (unknown != '0 || differs != '0) begin
            events++;
            if (unknown != '0)
                unknown_samples++;
            if (events == 1)
                $display("STABILITY DIFFERS %s %s unknown %h changed %h at %0.1f ns, qualifier %b then %b", CROSSING,
                         NAME, unknown, differs, $realtime, last_qualifier, qualifier);
        end

        if (qualifier !== 1'b1 && seen)
            low_samples++;
        last_qualifier = qualifier;
    end

    final
        $display("STABILITY DESTINATION %s %s width %0d low %0d unknown %0d events %0d", CROSSING, NAME, WIDTH,
                 low_samples, unknown_samples, events);

endmodule

// Entries of the FIFO that the read side may take, as its synchronized write pointer shows them written.
module crossing_stability_fifo_window (
    input  wire [3:0] read_pointer,
    input  wire [3:0] write_gray,
    output wire [7:0] shown
);

    wire [3:0] write_pointer = {write_gray[3], ^write_gray[3:2], ^write_gray[3:1], ^write_gray[3:0]};
    wire [3:0] count = write_pointer - read_pointer;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            wire [2:0] offset = e[2:0] - read_pointer[2:0];

            assign shown[e] = {1'b0, offset} < count;
        end
    endgenerate

endmodule
