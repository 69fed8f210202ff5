// Telltale plane with its icon, palette and line buffer memories.
module tt_plane (
  input  logic                    clk,
  input  logic                    srst_n,
  input  logic                    scan_en,
  input  logic                    desc_load,
  input  sdp_pkg::window_t [7:0]  desc,
  input  logic [10:0]             frame_width,
  input  logic [9:0]              frame_height,
  input  logic                    restart,
  input  logic                    restart_at_2,
  input  logic                    tt_pop,
  input  logic                    tt_skip_line,
  output logic [31:0]             tt_pixel,
  output logic [4:0]              tt_level,
  output logic                    overlap,
  input  logic                    mem_req,
  input  logic                    mem_write,
  input  logic                    mem_target,
  input  logic [11:0]             mem_addr,
  input  logic [31:0]             mem_wdata,
  input  logic [3:0]              mem_wstrb,
  output logic                    mem_done,
  output logic [31:0]             mem_rdata
);

  // FILL TO SCALER
  logic                 swap;
  logic                 rbuf;
  logic                 fill_done;
  logic                 fill_busy;
  logic [7:0][10:0]     w_x0;
  logic [7:0][10:0]     w_last;
  logic [7:0][8:0]      w_step;
  logic [7:0][5:0]      w_tmax;
  logic [7:0][5:0]      w_n;
  logic [7:0][2:0]      w_k;
  logic [7:0][31:0]     w_first0;
  logic [7:0][31:0]     w_first1;
  logic [3:0]           w_count;
  logic [10:0]          w_width_m1;
  logic                 w_line0;

  // TEXEL TAGS
  logic                 tex_go;
  logic [5:0]           tex_c;
  logic [2:0]           tex_k;
  logic [2:0]           tex_slot;
  logic [7:0]           tex_fv;
  logic                 tex_single;

  // ICON AND PALETTE
  logic                 icon_rd;
  logic                 icon_hold;
  logic [8:0]           icon_addr;
  logic [255:0]         icon_dout;
  logic [255:0]         icon_q;
  logic                 pal_rd;
  logic [7:0]           pal_addr;
  logic [31:0]          pal_dout;
  logic [31:0]          pal_q;
  logic [3:0]           icon_men;
  logic [3:0]           icon_wen;
  logic [3:0]           icon_ren;
  logic [8:0]           icon_maddr;
  logic [63:0]          icon_din;
  logic [63:0]          icon_bm;
  logic                 pal_men;
  logic                 pal_wen;
  logic                 pal_ren;
  logic [7:0]           pal_maddr;
  logic [31:0]          pal_din;
  logic [31:0]          pal_bm;

  // LINE BUFFERS
  logic                 lb_we;
  logic [8:0]           lb_addr;
  logic [31:0]          lb_wdata;
  logic                 lb_rd;
  logic [8:0]           lb_raddr;
  logic [31:0]          lb_dout0;
  logic [31:0]          lb_dout1;

  tt_fetch u_fetch (
    .scan_en      (scan_en),
    .clk          (clk),
    .srst_n       (srst_n),
    .restart      (restart),
    .desc_load    (desc_load),
    .desc         (desc),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .swap         (swap),
    .fill_busy    (fill_busy),
    .fill_done    (fill_done),
    .overlap      (overlap),
    .icon_dout    (icon_dout),
    .icon_rd      (icon_rd),
    .icon_hold    (icon_hold),
    .icon_addr    (icon_addr),
    .icon_q       (icon_q),
    .pal_rd       (pal_rd),
    .pal_addr     (pal_addr),
    .tex_go       (tex_go),
    .tex_c        (tex_c),
    .tex_k        (tex_k),
    .tex_slot     (tex_slot),
    .tex_fv       (tex_fv),
    .tex_single   (tex_single),
    .w_x0         (w_x0),
    .w_last       (w_last),
    .w_step       (w_step),
    .w_tmax       (w_tmax),
    .w_n          (w_n),
    .w_k          (w_k),
    .w_count      (w_count),
    .w_width_m1   (w_width_m1),
    .w_line0      (w_line0)
  );

  tt_fill u_fill (
    .scan_en    (scan_en),
    .clk        (clk),
    .srst_n     (srst_n),
    .restart    (restart),
    .pal_dout   (pal_dout),
    .pal_q      (pal_q),
    .tex_go     (tex_go),
    .tex_c      (tex_c),
    .tex_k      (tex_k),
    .tex_slot   (tex_slot),
    .tex_fv     (tex_fv),
    .tex_single (tex_single),
    .busy       (fill_busy),
    .lb_we      (lb_we),
    .lb_addr    (lb_addr),
    .lb_wdata   (lb_wdata),
    .w_first0   (w_first0),
    .w_first1   (w_first1)
  );

  // The scaler's reset port takes srst_n as well, because the line buffer
  // pins may change only on clk_core edges.
  tt_scale u_scale (
    .scan_en      (scan_en),
    .clk          (clk),
    .rst_n        (srst_n),
    .restart      (restart),
    .restart_at_2 (restart_at_2),
    .tt_pop       (tt_pop),
    .tt_skip_line (tt_skip_line),
    .tt_pixel     (tt_pixel),
    .tt_level     (tt_level),
    .fill_done    (fill_done),
    .swap         (swap),
    .rbuf         (rbuf),
    .w_x0         (w_x0),
    .w_last       (w_last),
    .w_step       (w_step),
    .w_tmax       (w_tmax),
    .w_n          (w_n),
    .w_k          (w_k),
    .w_first0     (w_first0),
    .w_first1     (w_first1),
    .w_count      (w_count),
    .w_width_m1   (w_width_m1),
    .w_line0      (w_line0),
    .lb_rd        (lb_rd),
    .lb_raddr     (lb_raddr),
    .lb_dout0     (lb_dout0),
    .lb_dout1     (lb_dout1)
  );

  mem_access u_access (
    .scan_en    (scan_en),
    .clk        (clk),
    .srst_n     (srst_n),
    .mem_req    (mem_req),
    .mem_write  (mem_write),
    .mem_target (mem_target),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_wstrb  (mem_wstrb),
    .mem_done   (mem_done),
    .mem_rdata  (mem_rdata),
    .icon_rd    (icon_rd),
    .icon_hold  (icon_hold),
    .icon_addr  (icon_addr),
    .icon_q     (icon_q),
    .pal_rd     (pal_rd),
    .pal_addr   (pal_addr),
    .pal_q      (pal_q),
    .icon_men   (icon_men),
    .icon_wen   (icon_wen),
    .icon_ren   (icon_ren),
    .icon_maddr (icon_maddr),
    .icon_din   (icon_din),
    .icon_bm    (icon_bm),
    .pal_men    (pal_men),
    .pal_wen    (pal_wen),
    .pal_ren    (pal_ren),
    .pal_maddr  (pal_maddr),
    .pal_din    (pal_din),
    .pal_bm     (pal_bm)
  );

  // ICON BANKS
  sram_sp_512x64 u_icon0 (
    .clk  (clk),
    .men  (icon_men[0]),
    .wen  (icon_wen[0]),
    .ren  (icon_ren[0]),
    .addr (icon_maddr),
    .din  (icon_din),
    .bm   (icon_bm),
    .dout (icon_dout[63:0])
  );

  sram_sp_512x64 u_icon1 (
    .clk  (clk),
    .men  (icon_men[1]),
    .wen  (icon_wen[1]),
    .ren  (icon_ren[1]),
    .addr (icon_maddr),
    .din  (icon_din),
    .bm   (icon_bm),
    .dout (icon_dout[127:64])
  );

  sram_sp_512x64 u_icon2 (
    .clk  (clk),
    .men  (icon_men[2]),
    .wen  (icon_wen[2]),
    .ren  (icon_ren[2]),
    .addr (icon_maddr),
    .din  (icon_din),
    .bm   (icon_bm),
    .dout (icon_dout[191:128])
  );

  sram_sp_512x64 u_icon3 (
    .clk  (clk),
    .men  (icon_men[3]),
    .wen  (icon_wen[3]),
    .ren  (icon_ren[3]),
    .addr (icon_maddr),
    .din  (icon_din),
    .bm   (icon_bm),
    .dout (icon_dout[255:192])
  );

  // PALETTE
  sram_sp_256x32 u_palette (
    .clk  (clk),
    .men  (pal_men),
    .wen  (pal_wen),
    .ren  (pal_ren),
    .addr (pal_maddr),
    .din  (pal_din),
    .bm   (pal_bm),
    .dout (pal_dout)
  );

  // LINE BUFFERS
  // The scaler reads buffer rbuf while the fill writes the other one.
  sram_sp_512x32 u_line0 (
    .clk  (clk),
    .men  (rbuf ? lb_we : lb_rd),
    .wen  (rbuf && lb_we),
    .ren  (!rbuf && lb_rd),
    .addr (rbuf ? lb_addr : lb_raddr),
    .din  (lb_wdata),
    .bm   ('1),
    .dout (lb_dout0)
  );

  sram_sp_512x32 u_line1 (
    .clk  (clk),
    .men  (rbuf ? lb_rd : lb_we),
    .wen  (!rbuf && lb_we),
    .ren  (rbuf && lb_rd),
    .addr (rbuf ? lb_raddr : lb_addr),
    .din  (lb_wdata),
    .bm   ('1),
    .dout (lb_dout1)
  );

endmodule
