// Memory arrays of the SRAM macros, compared at their pins.
(* blackbox *)
module sram_array_512x16 (
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [15:0] din,
    input  wire        dly,
    input  wire [15:0] bm,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [15:0] bist_din,
    input  wire [15:0] bist_bm,
    output wire [15:0] read_data
);
endmodule

(* blackbox *)
module sram_array_512x32 (
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [31:0] din,
    input  wire        dly,
    input  wire [31:0] bm,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_din,
    input  wire [31:0] bist_bm,
    output wire [31:0] read_data
);
endmodule

(* blackbox *)
module sram_array_512x64 (
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    input  wire        dly,
    input  wire [63:0] bm,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    output wire [63:0] read_data
);
endmodule
