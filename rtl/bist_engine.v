// March C- self-test engine for one 512-word SRAM on its BIST port.
module bist_engine #(
    parameter DATA_WIDTH = 32
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  start,
    output wire                  busy,
    output reg                   done,
    output reg                   fail,
    output reg                   bist_sel,
    output reg                   bist_men,
    output reg                   bist_wen,
    output wire                  bist_ren,
    output reg  [8:0]            bist_addr,
    output wire [DATA_WIDTH-1:0] bist_din,
    input  wire [DATA_WIDTH-1:0] bist_dout
);

    localparam IDLE = 2'd0;
    localparam ENTER = 2'd1;
    localparam RUN = 2'd2;
    localparam LEAVE = 2'd3;

    // CLOCK GATE
    reg  [1:0] phase;                         // IDLE, ENTER, RUN or LEAVE
    wire       gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign busy = (phase != IDLE);
    assign bist_ren = !bist_wen;

    // MARCH SEQUENCE
    // Elements 0 to 5 are w0, r0 w1, r1 w0, r0 w1 (down), r1 w0 (down) and r0.
    reg  [1:0] count;
    reg  [2:0] element;
    reg        second;                        // second operation at this address
    reg        checkerboard;
    reg        din_even;
    reg        din_odd;

    wire       two_ops = (element != 3'd0) && (element != 3'd5);
    wire       down = (element == 3'd3) || (element == 3'd4);
    wire       address_last = down ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
    wire       step = second || !two_ops;
    wire       element_last = step && address_last;
    wire       march_last = element_last && (element == 3'd5);
    wire       run_last = march_last && checkerboard;

    // NEXT OPERATION
    wire [2:0] next_element = march_last ? 3'd0 : element + {2'd0, element_last};
    wire       next_second = two_ops && !second;
    wire       next_checkerboard = checkerboard ^ march_last;
    wire       next_down = (next_element == 3'd3) || (next_element == 3'd4);
    wire [8:0] next_start = next_down ? 9'd511 : 9'd0;
    wire [8:0] next_step = down ? bist_addr - 9'd1 : bist_addr + 9'd1;
    wire [8:0] next_addr = element_last ? next_start : (step ? next_step : bist_addr);
    wire       next_write = (next_element == 3'd0) || next_second;
    wire       next_invert = next_write ? next_element[0] : !next_element[0];

    // The sequence registers hold the first operation (w0 at address 0) after reset and after
    // every run, so a start only has to raise bist_sel.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            count <= 2'd0;
            done <= 1'b0;
            bist_sel <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b1;
            bist_addr <= 9'd0;
            element <= 3'd0;
            second <= 1'b0;
            checkerboard <= 1'b0;
            din_even <= 1'b0;
            din_odd <= 1'b0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= ENTER;
                        count <= 2'd2;
                        done <= 1'b0;
                        bist_sel <= 1'b1;
                    end
                end

                // Wait three cycles after raising bist_sel, because the wrapper holds both enables low
                // for two cycles after a change.
                ENTER: begin
                    if (count == 2'd0) begin
                        phase <= RUN;
                        bist_men <= 1'b1;
                    end else begin
                        count <= count - 2'd1;
                    end
                end

                RUN: begin
                    element <= next_element;
                    second <= next_second;
                    checkerboard <= next_checkerboard;
                    bist_addr <= next_addr;
                    bist_men <= !run_last;
                    bist_wen <= next_write;
                    din_even <= next_invert ^ (next_checkerboard & !next_addr[0]);
                    din_odd <= next_invert ^ (next_checkerboard & next_addr[0]);
                    if (run_last) begin
                        phase <= LEAVE;
                        count <= 2'd3;
                    end
                end

                // Drop bist_sel three cycles after the last access, and stay busy until the wrapper has
                // released its guard.
                LEAVE: begin
                    if (count == 2'd2) begin
                        bist_sel <= 1'b0;
                    end
                    if (count == 2'd0) begin
                        phase <= IDLE;
                        done <= 1'b1;
                    end else begin
                        count <= count - 2'd1;
                    end
                end
            endcase
        end
    end

    // WRITE DATA
    genvar i;
    generate
        for (i = 0; i < DATA_WIDTH; i = i + 1) begin : g_din
            if (i % 2 == 0) begin : g_even
                assign bist_din[i] = din_even;
            end else begin : g_odd
                assign bist_din[i] = din_odd;
            end
        end
    endgenerate

    // READ COMPARE
    // The read data sits in the wrapper's output register two cycles after the access, so the
    // expected bits are delayed to meet it.
    reg                   check_1;
    reg                   even_1;
    reg                   odd_1;
    reg                   check_2;
    reg                   even_2;
    reg                   odd_2;
    wire [DATA_WIDTH-1:0] expected;

    assign expected = {(DATA_WIDTH / 2){odd_2, even_2}};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_1 <= 1'b0;
            even_1 <= 1'b0;
            odd_1 <= 1'b0;
            check_2 <= 1'b0;
            even_2 <= 1'b0;
            odd_2 <= 1'b0;
            fail <= 1'b0;
        end else begin
            check_1 <= bist_ren;
            even_1 <= din_even;
            odd_1 <= din_odd;
            check_2 <= check_1;
            even_2 <= even_1;
            odd_2 <= odd_1;
            if (start) begin
                fail <= 1'b0;
            end else if (check_2 && (bist_dout != expected)) begin
                fail <= 1'b1;
            end
        end
    end

endmodule
