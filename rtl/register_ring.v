// Register ring: six nodes in clk_ring, their handshakes into clk_core and the chip registers.
module register_ring #(
    parameter LANES = 4
) (
    input  wire        clk_ring,
    input  wire        ring_rst_n,
    input  wire        ring_core_down,
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        core_ring_down,
    input  wire        scan_en,
    input  wire        ring_sdi,
    input  wire        ring_sfr,
    output wire        ring_sdo,
    output wire        ring_sfo,
    output wire        ring_irq,
    output wire        reg1_req,
    output wire        reg1_write,
    output wire [5:0]  reg1_addr,
    output wire [31:0] reg1_wdata,
    input  wire        reg1_done,
    input  wire        reg1_ok,
    input  wire [31:0] reg1_rdata,
    output wire        reg2_req,
    output wire        reg2_write,
    output wire [5:0]  reg2_addr,
    output wire [31:0] reg2_wdata,
    input  wire        reg2_done,
    input  wire        reg2_ok,
    input  wire [31:0] reg2_rdata,
    output wire        reg3_req,
    output wire        reg3_write,
    output wire [5:0]  reg3_addr,
    output wire [31:0] reg3_wdata,
    input  wire        reg3_done,
    input  wire        reg3_ok,
    input  wire [31:0] reg3_rdata,
    output wire        reg4_req,
    output wire        reg4_write,
    output wire [5:0]  reg4_addr,
    output wire [31:0] reg4_wdata,
    input  wire        reg4_done,
    input  wire        reg4_ok,
    input  wire [31:0] reg4_rdata,
    output wire        reg5_req,
    output wire        reg5_write,
    output wire [5:0]  reg5_addr,
    output wire [31:0] reg5_wdata,
    input  wire        reg5_done,
    input  wire        reg5_ok,
    input  wire [31:0] reg5_rdata,
    input  wire        result_ready,
    input  wire        result_aborted,
    input  wire        replica_loaded,
    input  wire        capture_enabled,
    input  wire        array_enabled,
    input  wire        array_busy,
    input  wire        bist_busy,
    input  wire        bist_clear
);

    localparam NODES = 6;

    // REGISTER BUSES
    // Node 0 serves the chip registers, nodes 1 to 5 the units.
    wire [NODES-1:0]    bus_req;
    wire [NODES-1:0]    bus_write;
    wire [NODES*6-1:0]  bus_addr;
    wire [NODES*32-1:0] bus_wdata;
    wire [NODES-1:0]    bus_done;
    wire [NODES-1:0]    bus_ok;
    wire [NODES*32-1:0] bus_rdata;

    assign reg1_req = bus_req[1];
    assign reg1_write = bus_write[1];
    assign reg1_addr = bus_addr[11:6];
    assign reg1_wdata = bus_wdata[63:32];
    assign reg2_req = bus_req[2];
    assign reg2_write = bus_write[2];
    assign reg2_addr = bus_addr[17:12];
    assign reg2_wdata = bus_wdata[95:64];
    assign reg3_req = bus_req[3];
    assign reg3_write = bus_write[3];
    assign reg3_addr = bus_addr[23:18];
    assign reg3_wdata = bus_wdata[127:96];
    assign reg4_req = bus_req[4];
    assign reg4_write = bus_write[4];
    assign reg4_addr = bus_addr[29:24];
    assign reg4_wdata = bus_wdata[159:128];
    assign reg5_req = bus_req[5];
    assign reg5_write = bus_write[5];
    assign reg5_addr = bus_addr[35:30];
    assign reg5_wdata = bus_wdata[191:160];

    assign bus_done[5:1] = {reg5_done, reg4_done, reg3_done, reg2_done, reg1_done};
    assign bus_ok[5:1] = {reg5_ok, reg4_ok, reg3_ok, reg2_ok, reg1_ok};
    assign bus_rdata[191:32] = {reg5_rdata, reg4_rdata, reg3_rdata, reg2_rdata, reg1_rdata};

    // CHIP REGISTERS
    wire irq_level;

    chip_registers #(
        .LANES (LANES)
    ) u_chip_registers (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .reg_req         (bus_req[0]),
        .reg_write       (bus_write[0]),
        .reg_addr        (bus_addr[5:0]),
        .reg_wdata       (bus_wdata[31:0]),
        .reg_done        (bus_done[0]),
        .reg_ok          (bus_ok[0]),
        .reg_rdata       (bus_rdata[31:0]),
        .result_ready    (result_ready),
        .result_aborted  (result_aborted),
        .replica_loaded  (replica_loaded),
        .capture_enabled (capture_enabled),
        .array_enabled   (array_enabled),
        .array_busy      (array_busy),
        .bist_busy       (bist_busy),
        .bist_clear      (bist_clear),
        .irq_level       (irq_level)
    );

    // INTERRUPT
    // Only the ring reset clears this synchronizer, so a ready flag that is still set shows again.
    sync_2ff u_irq_sync (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (irq_level),
        .q     (ring_irq)
    );

    // NODES
    wire [NODES:0]      chain_data;
    wire [NODES:0]      chain_frame;
    wire [NODES-1:0]    request;
    wire [NODES-1:0]    write;
    wire [NODES*6-1:0]  address;
    wire [NODES*32-1:0] wdata;
    wire [NODES-1:0]    ack;
    wire [NODES-1:0]    ok;
    wire [NODES*32-1:0] rdata;

    assign chain_data[0] = ring_sdi;
    assign chain_frame[0] = ring_sfr;
    assign ring_sdo = chain_data[NODES];
    assign ring_sfo = chain_frame[NODES];

    genvar n;

    generate
        for (n = 0; n < NODES; n = n + 1) begin : gen_node
            ring_node #(
                .NODE (n)
            ) u_node (
                .clk       (clk_ring),
                .rst_n     (ring_rst_n),
                .core_down (ring_core_down),
                .sdi       (chain_data[n]),
                .sfr       (chain_frame[n]),
                .sdo       (chain_data[n+1]),
                .sfo       (chain_frame[n+1]),
                .request   (request[n]),
                .write     (write[n]),
                .address   (address[n*6+5:n*6]),
                .wdata     (wdata[n*32+31:n*32]),
                .ack       (ack[n]),
                .ok        (ok[n]),
                .rdata     (rdata[n*32+31:n*32])
            );

            ring_port u_port (
                .clk       (clk_core),
                .rst_n     (core_rst_n),
                .ring_down (core_ring_down),
                .scan_en   (scan_en),
                .request   (request[n]),
                .write     (write[n]),
                .address   (address[n*6+5:n*6]),
                .wdata     (wdata[n*32+31:n*32]),
                .ack       (ack[n]),
                .ok        (ok[n]),
                .rdata     (rdata[n*32+31:n*32]),
                .reg_req   (bus_req[n]),
                .reg_write (bus_write[n]),
                .reg_addr  (bus_addr[n*6+5:n*6]),
                .reg_wdata (bus_wdata[n*32+31:n*32]),
                .reg_done  (bus_done[n]),
                .reg_ok    (bus_ok[n]),
                .reg_rdata (bus_rdata[n*32+31:n*32])
            );
        end
    endgenerate

endmodule
