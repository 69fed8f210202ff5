// Bus access to the icon banks and the palette in cycles that the fill leaves free.
module mem_access (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  srst_n,
  input  logic                  mem_req,
  input  logic                  mem_write,
  input  logic                  mem_target,
  input  logic [11:0]           mem_addr,
  input  logic [31:0]           mem_wdata,
  input  logic [3:0]            mem_wstrb,
  output logic                  mem_done,
  output logic [31:0]           mem_rdata,
  input  logic                  icon_rd,
  input  logic                  icon_hold,
  input  logic [8:0]            icon_addr,
  input  logic [255:0]          icon_q,
  input  logic                  pal_rd,
  input  logic [7:0]            pal_addr,
  input  logic [31:0]           pal_q,
  output logic [3:0]            icon_men,
  output logic [3:0]            icon_wen,
  output logic [3:0]            icon_ren,
  output logic [8:0]            icon_maddr,
  output logic [63:0]           icon_din,
  output logic [63:0]           icon_bm,
  output logic                  pal_men,
  output logic                  pal_wen,
  output logic                  pal_ren,
  output logic [7:0]            pal_maddr,
  output logic [31:0]           pal_din,
  output logic [31:0]           pal_bm
);

  logic [2:1]   reading;
  logic         waiting;
  logic         grant;
  logic         grant_icon;
  logic         grant_pal;
  logic [3:0]   bank;
  logic [31:0]  mask;
  logic [63:0]  word;
  logic [31:0]  read_data;

  // GRANT
  assign waiting = mem_req && !mem_done && (reading == 2'd0);
  assign grant_icon = waiting && mem_target && !icon_rd && !icon_hold;
  assign grant_pal = waiting && !mem_target && !pal_rd;
  assign grant = grant_icon || grant_pal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 2'd0;
    end else begin
      reading <= {reading[1], grant && !mem_write};
    end
  end

  // MACRO PINS
  assign bank = 4'd1 << mem_addr[2:1];
  assign mask = {{8{mem_wstrb[3]}}, {8{mem_wstrb[2]}}, {8{mem_wstrb[1]}}, {8{mem_wstrb[0]}}};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      icon_men[j] = icon_rd || (grant_icon && bank[j]);
      icon_wen[j] = grant_icon && mem_write && bank[j];
      icon_ren[j] = icon_rd || (grant_icon && !mem_write && bank[j]);
    end
  end

  assign icon_maddr = grant_icon ? mem_addr[11:3] : icon_addr;
  assign icon_din = {mem_wdata, mem_wdata};
  assign icon_bm = mem_addr[0] ? {mask, 32'd0} : {32'd0, mask};
  assign pal_men = pal_rd || grant_pal;
  assign pal_wen = grant_pal && mem_write;
  assign pal_ren = pal_rd || (grant_pal && !mem_write);
  assign pal_maddr = grant_pal ? mem_addr[7:0] : pal_addr;
  assign pal_din = mem_wdata;
  assign pal_bm = mask;

  // READ DATA
  assign word = icon_q[64*mem_addr[2:1] +: 64];
  assign read_data = !mem_target ? pal_q : (mem_addr[0] ? word[63:32] : word[31:0]);

  // The bus side samples these, so they have no asynchronous reset.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      mem_done <= 1'b0;
    end else if (!mem_req) begin
      mem_done <= 1'b0;
    end else if ((grant && mem_write) || reading[2]) begin
      mem_done <= 1'b1;
    end
  end

  localparam int READ_SLICE = 8;

  logic        read_load;
  logic [31:0] read_data_d;

  assign read_load = !srst_n || (mem_req && reading[2]);
  assign read_data_d = srst_n ? read_data : 32'd0;

  for (genvar s = 0; s < (32 + READ_SLICE - 1) / READ_SLICE; s++) begin : g_read_slice
    localparam int LO = s * READ_SLICE;
    localparam int HI = ((LO + READ_SLICE < 32) ? LO + READ_SLICE : 32) - 1;
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (read_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      mem_rdata[HI:LO] <= read_data_d[HI:LO];
    end
  end

endmodule
