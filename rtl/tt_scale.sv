// Horizontal scaler that turns line buffer texels into the telltale pixel queue.
module tt_scale (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,          // the core's srst_n
  input  logic                  restart,
  input  logic                  restart_at_2,
  input  logic                  tt_pop,
  input  logic                  tt_skip_line,
  output logic [31:0]           tt_pixel,
  output logic [4:0]            tt_level,
  input  logic                  fill_done,
  output logic                  swap,
  output logic                  rbuf,
  input  logic [7:0][10:0]      w_x0,
  input  logic [7:0][10:0]      w_last,
  input  logic [7:0][8:0]       w_step,
  input  logic [7:0][5:0]       w_tmax,
  input  logic [7:0][5:0]       w_n,
  input  logic [7:0][2:0]       w_k,
  input  logic [7:0][31:0]      w_first0,
  input  logic [7:0][31:0]      w_first1,
  input  logic [3:0]            w_count,
  input  logic [10:0]           w_width_m1,
  input  logic                  w_line0,
  output logic                  lb_rd,
  output logic [8:0]            lb_raddr,
  input  logic [31:0]           lb_dout0,
  input  logic [31:0]           lb_dout1
);

  typedef struct packed {
    logic [10:0] x0;
    logic [10:0] last;
    logic [8:0]  step;
    logic [5:0]  tmax;
    logic [5:0]  n;
    logic [31:0] first0;
    logic [31:0] first1;
  } slot_t;

  typedef enum logic [1:0] {
    WAIT,
    RUN,
    DRAIN
  } gen_state_t;

  localparam int SLOT_BITS = $bits(slot_t);

  // CLOCK GATE SLICES
  // Each gated group sets its own slice, the most flops on one gate: 8 where the gate drives its
  // flops itself, 64 where it drives a one-level tree of up to 8 leaf buffers.
  function automatic int gates(int flops, int slice);
    return (flops + slice - 1) / slice;
  endfunction

  function automatic int slice_top(int s, int slice, int flops);
    return ((s + 1) * slice < flops ? (s + 1) * slice : flops) - 1;
  endfunction

  // LINE CONTEXT OF THE BUFFER BEING READ
  slot_t [7:0]        ctx;
  logic [7:0][2:0]    ctx_k;
  logic [3:0]         ctx_count;
  logic [10:0]        ctx_width_m1;
  logic               ctx_line0;

  // READER
  logic [3:0]         rd_slot;
  logic [5:0]         rd_entry;
  logic [5:0]         rd_n;
  logic               rd_done;
  logic               rd_issue;
  logic [2:1]         rd_valid;
  logic [2:1]         rd_buf;
  logic [31:0]        lb_q0;
  logic [31:0]        lb_q1;

  // TEXEL FIFO
  logic [7:0][31:0]   tf_mem;
  logic [2:0]         tf_wp;
  logic [2:0]         tf_rp;
  logic [3:0]         tf_count;
  logic [3:0]         tf_occ;      // entries plus reads in flight
  logic               tf_push;
  logic               tf_pop;
  logic [31:0]        tf_head;

  // GENERATOR
  gen_state_t         gstate;
  logic               gbuf;
  logic [10:0]        x;
  logic [10:0]        width_m1;
  logic               line0;
  logic [1:0]         drop;
  logic               abort;
  logic [1:0]         cut;         // lines after a restart that end at their first pixel
  logic [2:0]         nx_slot;
  logic               nx_valid;
  slot_t              nx;
  logic               in_win;
  logic [10:0]        cur_last;
  logic [8:0]         cur_step;
  logic [5:0]         cur_tmax;
  logic [5:0]         cur_n;
  logic [15:0]        u;
  logic [5:0]         tcur;
  logic [31:0]        pa;
  logic [31:0]        pb;
  logic [5:0]         drain;

  // PIXEL PIPE AND QUEUE
  logic [3:1]         pv;
  logic [3:1]         pe;
  logic [3:1]         pp;
  logic [31:0]        a1;
  logic [31:0]        b1;
  logic [7:0]         f1;
  logic [31:0]        a2;
  logic [3:0][8:0]    d2;
  logic [7:0]         f2;
  logic [31:0]        a3;
  logic [3:0][15:0]   m3;
  logic [31:0]        q_pixel;
  logic [15:0][32:0]  q_mem;
  logic [3:0]         q_wp;
  logic [3:0]         q_rp;
  logic [4:0]         q_count;
  logic [4:0]         occ;         // queue entries plus pixels in the pipe
  logic [4:0]         eol_count;
  logic               discard;
  logic [1:0]         passes;      // line ends still to discard
  logic               one;         // then the first entry of the next line
  logic               q_pop;
  logic               head_eol;

  // SWAP
  logic               gen_free;

  assign rd_done = (rd_slot == ctx_count);
  assign gen_free = (gbuf == rbuf) && !nx_valid;
  assign swap = rd_done && fill_done && gen_free && !restart;

  // ctx_count, then rbuf
  localparam int BUFFER_SLICE = 8;
  localparam int BUFFER_FLOPS = $bits(ctx_count) + 1;
  localparam int BUFFER_GATES = gates(BUFFER_FLOPS, BUFFER_SLICE);

  logic                    buffer_load;
  logic [BUFFER_GATES-1:0] buffer_clock;
  logic [3:0]              ctx_count_next;

  assign buffer_load = !rst_n || restart || swap;
  assign ctx_count_next = restart ? 4'd0 : w_count;

  for (genvar s = 0; s < BUFFER_GATES; s++) begin : g_buffer_slice
    clock_gate u_gate (.clk (clk), .enable (buffer_load), .scan_en (scan_en), .gclk (buffer_clock[s]));
  end

  for (genvar b = 0; b < $bits(ctx_count); b++) begin : g_ctx_count_bit
    always_ff @(posedge buffer_clock[b / BUFFER_SLICE]) begin
      if (!rst_n) begin
        ctx_count[b] <= 1'b0;
      end else begin
        ctx_count[b] <= ctx_count_next[b];
      end
    end
  end

  always_ff @(posedge buffer_clock[(BUFFER_FLOPS - 1) / BUFFER_SLICE]) begin
    if (!rst_n) begin
      rbuf <= 1'b1;
    end else begin
      rbuf <= restart || !rbuf;
    end
  end

  // LINE CONTEXT
  // The slices run over ctx, ctx_k, ctx_width_m1 and ctx_line0 in that order, so that a slice can
  // take the end of one register and the start of the next.
  localparam int CTX_SLICE = 8;
  localparam int CTX_FLOPS = $bits(ctx) + $bits(ctx_k) + $bits(ctx_width_m1) + 1;
  localparam int CTX_GATES = gates(CTX_FLOPS, CTX_SLICE);

  logic                 ctx_load;
  logic [CTX_GATES-1:0] ctx_clock;
  slot_t [7:0]          ctx_next;

  assign ctx_load = swap;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ctx_next[i] = '{x0: w_x0[i], last: w_last[i], step: w_step[i], tmax: w_tmax[i], n: w_n[i],
                      first0: w_first0[i], first1: w_first1[i]};
    end
  end

  for (genvar s = 0; s < CTX_GATES; s++) begin : g_ctx_slice
    clock_gate u_gate (.clk (clk), .enable (ctx_load), .scan_en (scan_en), .gclk (ctx_clock[s]));
  end

  for (genvar b = 0; b < $bits(ctx); b++) begin : g_ctx_bit
    always_ff @(posedge ctx_clock[b / CTX_SLICE]) begin
      ctx[b / SLOT_BITS][b % SLOT_BITS] <= ctx_next[b / SLOT_BITS][b % SLOT_BITS];
    end
  end

  for (genvar b = 0; b < $bits(ctx_k); b++) begin : g_ctx_k_bit
    always_ff @(posedge ctx_clock[($bits(ctx) + b) / CTX_SLICE]) begin
      ctx_k[b / 3][b % 3] <= w_k[b / 3][b % 3];
    end
  end

  for (genvar b = 0; b < $bits(ctx_width_m1); b++) begin : g_ctx_width_bit
    always_ff @(posedge ctx_clock[($bits(ctx) + $bits(ctx_k) + b) / CTX_SLICE]) begin
      ctx_width_m1[b] <= w_width_m1[b];
    end
  end

  always_ff @(posedge ctx_clock[(CTX_FLOPS - 1) / CTX_SLICE]) begin
    ctx_line0 <= w_line0;
  end

  // READER
  assign rd_n = ctx[rd_slot[2:0]].n;
  assign rd_issue = !rd_done && (rd_n != 6'd0) && (tf_occ != 4'd8);
  assign lb_rd = rd_issue;
  assign lb_raddr = {ctx_k[rd_slot[2:0]], rd_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 2'd0;
      rd_buf <= 2'd0;
    end else begin
      rd_valid <= {rd_valid[1], rd_issue && !restart};
      rd_buf <= {rd_buf[1], rbuf};
      if (restart) begin
        rd_valid <= 2'd0;
      end
    end
  end

  // READ POSITION
  // A slot without entries is passed over, and a slot's last entry moves the reader on. rd_issue
  // never comes with an empty slot, so the two loads of rd_slot do not meet.
  localparam int RD_SLOT_SLICE = 8;
  localparam int RD_ENTRY_SLICE = 8;

  logic       rd_clear;
  logic       rd_skip;
  logic       rd_last;
  logic       rd_slot_load;
  logic       rd_entry_load;
  logic [3:0] rd_slot_next;
  logic [5:0] rd_entry_next;

  assign rd_clear = restart || swap;
  assign rd_skip = !rd_done && (rd_n == 6'd0);
  assign rd_last = rd_entry == (rd_n + 6'd1);
  assign rd_slot_load = !rst_n || rd_clear || rd_skip || (rd_issue && rd_last);
  assign rd_entry_load = !rst_n || rd_clear || rd_issue;
  assign rd_slot_next = rd_clear ? 4'd0 : (rd_slot + 4'd1);
  assign rd_entry_next = (rd_clear || rd_last) ? 6'd2 : (rd_entry + 6'd1);

  for (genvar s = 0; s < gates($bits(rd_slot), RD_SLOT_SLICE); s++) begin : g_rd_slot_slice
    localparam int LOW = s * RD_SLOT_SLICE;
    localparam int HIGH = slice_top(s, RD_SLOT_SLICE, $bits(rd_slot));

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (rd_slot_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock) begin
      if (!rst_n) begin
        rd_slot[HIGH:LOW] <= '0;
      end else begin
        rd_slot[HIGH:LOW] <= rd_slot_next[HIGH:LOW];
      end
    end
  end

  for (genvar s = 0; s < gates($bits(rd_entry), RD_ENTRY_SLICE); s++) begin : g_rd_entry_slice
    localparam int LOW = s * RD_ENTRY_SLICE;
    localparam int HIGH = slice_top(s, RD_ENTRY_SLICE, $bits(rd_entry));
    localparam logic [5:0] FIRST = 6'd2;

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (rd_entry_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock) begin
      if (!rst_n) begin
        rd_entry[HIGH:LOW] <= FIRST[HIGH:LOW];
      end else begin
        rd_entry[HIGH:LOW] <= rd_entry_next[HIGH:LOW];
      end
    end
  end

  always_ff @(posedge clk) begin
    lb_q0 <= lb_dout0;
    lb_q1 <= lb_dout1;
  end

  // TEXEL FIFO
  assign tf_push = rd_valid[2];
  assign tf_head = tf_mem[tf_rp];

  // One gate per word, on its write select.
  localparam int TF_SLICE = 8;

  logic [7:0]  tf_write;
  logic [31:0] tf_entry;

  assign tf_entry = rd_buf[2] ? lb_q1 : lb_q0;

  for (genvar w = 0; w < 8; w++) begin : g_tf_word
    assign tf_write[w] = tf_push && (tf_wp == 3'(w));

    for (genvar s = 0; s < gates($bits(tf_entry), TF_SLICE); s++) begin : g_slice
      localparam int LOW = s * TF_SLICE;
      localparam int HIGH = slice_top(s, TF_SLICE, $bits(tf_entry));

      logic clock;

      clock_gate u_gate (.clk (clk), .enable (tf_write[w]), .scan_en (scan_en), .gclk (clock));

      always_ff @(posedge clock) begin
        tf_mem[w][HIGH:LOW] <= tf_entry[HIGH:LOW];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tf_wp <= 3'd0;
      tf_rp <= 3'd0;
      tf_count <= 4'd0;
      tf_occ <= 4'd0;
    end else if (restart) begin
      tf_wp <= 3'd0;
      tf_rp <= 3'd0;
      tf_count <= 4'd0;
      tf_occ <= 4'd0;
    end else begin
      if (tf_push) begin
        tf_wp <= tf_wp + 3'd1;
      end
      if (tf_pop) begin
        tf_rp <= tf_rp + 3'd1;
      end
      tf_count <= tf_count + {3'd0, tf_push} - {3'd0, tf_pop};
      tf_occ <= tf_occ + {3'd0, rd_issue} - {3'd0, tf_pop};
    end
  end

  // GENERATOR TERMS
  logic               start;
  logic               start_last;
  logic               here;
  logic               win_end;
  logic               line_end;
  logic [7:0]         ut;
  logic [5:0]         tnew;
  logic               adv;
  logic               need;
  logic               go_base;
  logic               go;
  logic               emit;
  logic [5:0]         left;
  logic               line_next;
  logic               line_begin;
  logic               nx_step_on;
  slot_t              slot_next;
  logic [2:0]         slot_next_index;
  logic               slot_next_valid;
  logic [31:0]        pa_d;
  logic [31:0]        pb_d;
  logic               more;
  logic               last_line_pixel;
  logic               nx_load;
  logic               nx_from_line;
  logic               skip;
  logic               skip_free;
  logic               skip_first;
  logic               begin_waiting;
  logic               cut_ahead;
  logic               discard_pop;
  logic               pass_end;
  logic               one_end;
  logic [1:0]         passes_next;
  logic               one_next;

  assign start = nx_valid && (x == nx.x0);
  assign start_last = (nx.x0 == nx.last);
  assign here = start || in_win;
  assign win_end = start ? start_last : (in_win && (x == cur_last));
  assign line_end = (x == width_m1) || abort || cut_ahead;
  assign ut = u[15:8];
  assign tnew = (ut > {2'd0, cur_tmax}) ? cur_tmax : ut[5:0];
  assign adv = in_win && !start && (tnew != tcur);
  assign need = adv && (tnew != cur_tmax) && (cur_n != 6'd0);
  // A window start pops no texel, so its loads do not wait on the texel FIFO.
  assign go_base = (gstate == RUN) && (drain == 6'd0) && !occ[4];
  assign go = go_base && !(need && (tf_count == 4'd0));
  assign emit = go && (drop == 2'd0);
  assign left = start ? nx.n : (cur_n - {5'd0, need});
  assign line_next = rbuf != gbuf;
  assign slot_next_index = nx_slot + 3'd1;
  assign slot_next_valid = ({1'b0, nx_slot} + 4'd1) < ctx_count;
  assign slot_next = ctx[slot_next_index];

  // A window start takes its first two texels from the context registers.
  assign pa_d = start ? nx.first0 : (adv ? pb : pa);
  assign pb_d = start ? nx.first1 : (need ? tf_head : pb);

  assign tf_pop = (go && need) || ((drain != 6'd0) && (tf_count != 4'd0));
  assign more = start ? slot_next_valid : nx_valid;
  assign last_line_pixel = line_end && !more;

  // A line may begin in the cycle that ends the last one, so that lines follow without a gap.
  // Texels left over from the old line are then drained before the new line runs.
  assign line_begin = line_next && ((gstate == WAIT) || (go && last_line_pixel));
  assign begin_waiting = (gstate == WAIT) && line_next;
  assign nx_step_on = (go_base && start) || ((gstate == DRAIN) && (drain == 6'd0) && nx_valid);

  // The next window register is loaded without waiting on the texel FIFO. At the last pixel of a
  // line no window remains for it, so a load in a stalled cycle does no harm.
  assign nx_load = (line_next && ((gstate == WAIT) || (go_base && last_line_pixel))) || nx_step_on;
  assign nx_from_line = (gstate == WAIT) || last_line_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gstate <= WAIT;
      gbuf <= 1'b1;
      drop <= 2'd0;
      abort <= 1'b0;
      cut <= 2'd0;
      nx_slot <= 3'd0;
      nx_valid <= 1'b0;
      in_win <= 1'b0;
    end else if (restart) begin
      gstate <= WAIT;
      gbuf <= 1'b1;
      drop <= restart_at_2 ? 2'd2 : 2'd0;
      abort <= 1'b0;
      cut <= {1'b0, restart_at_2 && tt_skip_line};
      nx_valid <= 1'b0;
      in_win <= 1'b0;
    end else begin
      if (line_begin) begin
        gstate <= RUN;
        gbuf <= rbuf;
        nx_slot <= 3'd0;
        nx_valid <= ctx_count != 4'd0;
        in_win <= 1'b0;
        abort <= cut != 2'd0;
      end else if (nx_step_on) begin
        nx_slot <= slot_next_index;
        nx_valid <= slot_next_valid;
      end

      if ((gstate == DRAIN) && (drain == 6'd0) && !nx_valid) begin
        gstate <= WAIT;
      end

      // A cut line follows a restart or another cut line, so it always begins from WAIT.
      if (begin_waiting && (cut != 2'd0)) begin
        cut <= cut - 2'd1;
      end else if (skip_first) begin
        cut <= cut + 2'd1;
      end

      // Two early ends of line after a restart leave the pixel after the second without a queue
      // entry too, so the generator drops one more.
      if (skip_first && (cut != 2'd0)) begin
        drop <= drop + 2'd1;
      end else if (go && (drop != 2'd0)) begin
        drop <= drop - 2'd1;
      end

      if (go) begin
        if (win_end || line_end) begin
          in_win <= 1'b0;
        end else if (start) begin
          in_win <= 1'b1;
        end
        if (line_end) begin
          abort <= 1'b0;
          if (!line_begin) begin
            gstate <= more ? DRAIN : WAIT;
          end
        end
      end
    end
  end

  // LINE SETTINGS
  // line0 first, then width_m1
  localparam int LINE_SLICE = 8;
  localparam int LINE_FLOPS = 1 + $bits(width_m1);
  localparam int LINE_GATES = gates(LINE_FLOPS, LINE_SLICE);

  logic                  line_load;
  logic [LINE_GATES-1:0] line_clock;

  assign line_load = line_begin && !restart;

  for (genvar s = 0; s < LINE_GATES; s++) begin : g_line_slice
    clock_gate u_gate (.clk (clk), .enable (line_load), .scan_en (scan_en), .gclk (line_clock[s]));
  end

  always_ff @(posedge line_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      line0 <= 1'b0;
    end else begin
      line0 <= ctx_line0;
    end
  end

  for (genvar b = 0; b < $bits(width_m1); b++) begin : g_width_bit
    always_ff @(posedge line_clock[(1 + b) / LINE_SLICE] or negedge rst_n) begin
      if (!rst_n) begin
        width_m1[b] <= 1'b0;
      end else begin
        width_m1[b] <= ctx_width_m1[b];
      end
    end
  end

  // PIXEL COUNT
  // x counts on every pixel but a line's last and restarts at a line's beginning.
  localparam int X_SLICE = 8;

  logic        x_load;
  logic [10:0] x_next;

  assign x_load = !restart && (line_begin || (go && !line_end));
  assign x_next = line_begin ? 11'd0 : x + 11'd1;

  for (genvar s = 0; s < gates($bits(x), X_SLICE); s++) begin : g_x_slice
    localparam int LOW = s * X_SLICE;
    localparam int HIGH = slice_top(s, X_SLICE, $bits(x));

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (x_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        x[HIGH:LOW] <= '0;
      end else begin
        x[HIGH:LOW] <= x_next[HIGH:LOW];
      end
    end
  end

  // DRAIN COUNT
  localparam int DRAIN_SLICE = 8;

  logic       drain_reload;
  logic       window_done;
  logic       drain_step;
  logic       drain_load;
  logic [5:0] drain_next;

  assign drain_reload = (gstate == DRAIN) && (drain == 6'd0) && nx_valid;
  assign window_done = go && here && (win_end || line_end);
  assign drain_step = tf_pop && !go;
  assign drain_load = restart || drain_reload || window_done || drain_step;

  always_comb begin
    if (restart) begin
      drain_next = 6'd0;
    end else if (drain_reload) begin
      drain_next = nx.n;
    end else if (window_done) begin
      drain_next = left;
    end else begin
      drain_next = drain - 6'd1;
    end
  end

  for (genvar s = 0; s < gates($bits(drain), DRAIN_SLICE); s++) begin : g_drain_slice
    localparam int LOW = s * DRAIN_SLICE;
    localparam int HIGH = slice_top(s, DRAIN_SLICE, $bits(drain));

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (drain_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        drain[HIGH:LOW] <= '0;
      end else begin
        drain[HIGH:LOW] <= drain_next[HIGH:LOW];
      end
    end
  end

  // WINDOW STEP
  // cur_n, then tcur, then u
  localparam int STEP_SLICE = 8;
  localparam int STEP_FLOPS = $bits(cur_n) + $bits(tcur) + $bits(u);
  localparam int STEP_GATES = gates(STEP_FLOPS, STEP_SLICE);

  logic                  step_load;
  logic [STEP_GATES-1:0] step_clock;
  logic [15:0]           u_next;
  logic [5:0]            tcur_next;

  assign step_load = go && !restart;
  assign u_next = start ? {7'd0, nx.step} : (u + {7'd0, cur_step});
  assign tcur_next = start ? 6'd0 : tnew;

  for (genvar s = 0; s < STEP_GATES; s++) begin : g_step_slice
    clock_gate u_gate (.clk (clk), .enable (step_load), .scan_en (scan_en), .gclk (step_clock[s]));
  end

  for (genvar b = 0; b < $bits(cur_n); b++) begin : g_cur_n_bit
    always_ff @(posedge step_clock[b / STEP_SLICE] or negedge rst_n) begin
      if (!rst_n) begin
        cur_n[b] <= 1'b0;
      end else begin
        cur_n[b] <= left[b];
      end
    end
  end

  for (genvar b = 0; b < $bits(tcur); b++) begin : g_tcur_bit
    always_ff @(posedge step_clock[($bits(cur_n) + b) / STEP_SLICE] or negedge rst_n) begin
      if (!rst_n) begin
        tcur[b] <= 1'b0;
      end else begin
        tcur[b] <= tcur_next[b];
      end
    end
  end

  for (genvar b = 0; b < $bits(u); b++) begin : g_u_bit
    always_ff @(posedge step_clock[($bits(cur_n) + $bits(tcur) + b) / STEP_SLICE] or negedge rst_n) begin
      if (!rst_n) begin
        u[b] <= 1'b0;
      end else begin
        u[b] <= u_next[b];
      end
    end
  end

  // TEXEL PAIR
  // pa takes a new texel at a window start and wherever the texel position advances, pb only at a
  // window start and where it pops one. Both hold otherwise, so each gate opens only then.
  localparam int PA_SLICE = 8;
  localparam int PB_SLICE = 8;

  logic        pa_load;
  logic        pb_load;
  logic [31:0] pa_next;
  logic [31:0] pb_next;

  assign pa_load = go && (start || adv) && !restart;
  assign pb_load = go && (start || need) && !restart;
  assign pa_next = start ? nx.first0 : pb;
  assign pb_next = start ? nx.first1 : tf_head;

  for (genvar s = 0; s < gates($bits(pa), PA_SLICE); s++) begin : g_pa_slice
    localparam int LOW = s * PA_SLICE;
    localparam int HIGH = slice_top(s, PA_SLICE, $bits(pa));

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (pa_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock) begin
      pa[HIGH:LOW] <= pa_next[HIGH:LOW];
    end
  end

  for (genvar s = 0; s < gates($bits(pb), PB_SLICE); s++) begin : g_pb_slice
    localparam int LOW = s * PB_SLICE;
    localparam int HIGH = slice_top(s, PB_SLICE, $bits(pb));

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (pb_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock) begin
      pb[HIGH:LOW] <= pb_next[HIGH:LOW];
    end
  end

  // WINDOW IN PROGRESS
  // cur_last, then cur_step, then cur_tmax
  localparam int WINDOW_SLICE = 8;
  localparam int WINDOW_FLOPS = $bits(cur_last) + $bits(cur_step) + $bits(cur_tmax);
  localparam int WINDOW_GATES = gates(WINDOW_FLOPS, WINDOW_SLICE);

  logic                    window_load;
  logic [WINDOW_GATES-1:0] window_clock;

  assign window_load = go_base && start;

  for (genvar s = 0; s < WINDOW_GATES; s++) begin : g_window_slice
    clock_gate u_gate (.clk (clk), .enable (window_load), .scan_en (scan_en), .gclk (window_clock[s]));
  end

  for (genvar b = 0; b < $bits(cur_last); b++) begin : g_cur_last_bit
    always_ff @(posedge window_clock[b / WINDOW_SLICE]) begin
      cur_last[b] <= nx.last[b];
    end
  end

  for (genvar b = 0; b < $bits(cur_step); b++) begin : g_cur_step_bit
    always_ff @(posedge window_clock[($bits(cur_last) + b) / WINDOW_SLICE]) begin
      cur_step[b] <= nx.step[b];
    end
  end

  for (genvar b = 0; b < $bits(cur_tmax); b++) begin : g_cur_tmax_bit
    always_ff @(posedge window_clock[($bits(cur_last) + $bits(cur_step) + b) / WINDOW_SLICE]) begin
      cur_tmax[b] <= nx.tmax[b];
    end
  end

  // NEXT WINDOW
  localparam int NX_SLICE = 8;

  slot_t nx_next;

  assign nx_next = nx_from_line ? ctx[0] : slot_next;

  for (genvar s = 0; s < gates(SLOT_BITS, NX_SLICE); s++) begin : g_nx_slice
    localparam int LOW = s * NX_SLICE;
    localparam int HIGH = slice_top(s, NX_SLICE, SLOT_BITS);

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (nx_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock) begin
      nx[HIGH:LOW] <= nx_next[HIGH:LOW];
    end
  end

  // HORIZONTAL BLEND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pv <= 3'd0;
    end else if (restart) begin
      pv <= 3'd0;
    end else begin
      pv <= {pv[2:1], emit};
    end
  end

  always_ff @(posedge clk) begin
    pe[1] <= line_end;
    pp[1] <= here && !(line0 && (x[10:1] == 10'd0));
    a1 <= pa_d;
    b1 <= pb_d;
    f1 <= start ? 8'd0 : u[7:0];
    pe[3:2] <= pe[2:1];
    pp[3:2] <= pp[2:1];
    a2 <= a1;
    f2 <= f1;
    a3 <= a2;
    for (int ch = 0; ch < 4; ch++) begin
      d2[ch] <= {1'b0, b1[8*ch +: 8]} - {1'b0, a1[8*ch +: 8]};
      m3[ch] <= 16'($signed(d2[ch]) * $signed({1'b0, f2}));
    end
  end

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      q_pixel[8*ch +: 8] = pp[3] ? (a3[8*ch +: 8] + 8'((m3[ch] + 16'd128) >> 8)) : 8'd0;
    end
  end

  // QUEUE
  assign head_eol = q_mem[q_rp][32];
  assign discard_pop = discard && (q_count != 5'd0);
  assign q_pop = tt_pop || discard_pop;

  // The restart pixel, the one after it and the pixel after an early end of line take no queue
  // entry. An early end of line on the first two cuts the generator's line to one dropped pixel
  // while the dropped pixels are still ahead. Otherwise the queue discards the rest of the line and
  // the next line's first entry, and the generator cuts the lines that are discarded whole.
  assign skip_free = tt_skip_line && !tt_pop;
  assign skip_first = skip_free && (drop != 2'd0);
  assign skip = tt_skip_line && !skip_first;
  assign cut_ahead = {3'd0, passes} > eol_count;

  assign pass_end = discard_pop && head_eol && (passes != 2'd0);
  assign one_end = discard_pop && (passes == 2'd0);
  assign passes_next = passes + {1'b0, skip} - {1'b0, pass_end};
  assign one_next = skip || (one && !one_end);

  // One gate per word, on its write select.
  localparam int Q_SLICE = 8;

  logic [15:0] q_write;
  logic [32:0] q_entry;

  assign q_entry = {pe[3], q_pixel};

  for (genvar w = 0; w < 16; w++) begin : g_q_word
    assign q_write[w] = pv[3] && (q_wp == 4'(w));

    for (genvar s = 0; s < gates($bits(q_entry), Q_SLICE); s++) begin : g_slice
      localparam int LOW = s * Q_SLICE;
      localparam int HIGH = slice_top(s, Q_SLICE, $bits(q_entry));

      logic clock;

      clock_gate u_gate (.clk (clk), .enable (q_write[w]), .scan_en (scan_en), .gclk (clock));

      always_ff @(posedge clock) begin
        q_mem[w][HIGH:LOW] <= q_entry[HIGH:LOW];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_count <= 5'd0;
      occ <= 5'd0;
      eol_count <= 5'd0;
      discard <= 1'b0;
      passes <= 2'd0;
      one <= 1'b0;
    end else if (restart) begin
      q_count <= 5'd0;
      occ <= 5'd0;
      eol_count <= 5'd0;
      discard <= 1'b0;
      passes <= 2'd0;
      one <= 1'b0;
    end else begin
      q_count <= q_count + {4'd0, pv[3]} - {4'd0, q_pop};
      occ <= occ + {4'd0, emit} - {4'd0, q_pop};
      eol_count <= eol_count + {4'd0, emit && line_end} - {4'd0, q_pop && head_eol};
      passes <= passes_next;
      one <= one_next;
      discard <= (passes_next != 2'd0) || one_next;
    end
  end

  // QUEUE POINTERS
  localparam int Q_WP_SLICE = 8;
  localparam int Q_RP_SLICE = 8;

  logic       q_wp_load;
  logic       q_rp_load;
  logic [3:0] q_wp_next;
  logic [3:0] q_rp_next;

  assign q_wp_load = restart || pv[3];
  assign q_rp_load = restart || q_pop;
  assign q_wp_next = restart ? 4'd0 : (q_wp + 4'd1);
  assign q_rp_next = restart ? 4'd0 : (q_rp + 4'd1);

  for (genvar s = 0; s < gates($bits(q_wp), Q_WP_SLICE); s++) begin : g_q_wp_slice
    localparam int LOW = s * Q_WP_SLICE;
    localparam int HIGH = slice_top(s, Q_WP_SLICE, $bits(q_wp));

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (q_wp_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        q_wp[HIGH:LOW] <= '0;
      end else begin
        q_wp[HIGH:LOW] <= q_wp_next[HIGH:LOW];
      end
    end
  end

  for (genvar s = 0; s < gates($bits(q_rp), Q_RP_SLICE); s++) begin : g_q_rp_slice
    localparam int LOW = s * Q_RP_SLICE;
    localparam int HIGH = slice_top(s, Q_RP_SLICE, $bits(q_rp));

    logic clock;

    clock_gate u_gate (.clk (clk), .enable (q_rp_load), .scan_en (scan_en), .gclk (clock));

    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        q_rp[HIGH:LOW] <= '0;
      end else begin
        q_rp[HIGH:LOW] <= q_rp_next[HIGH:LOW];
      end
    end
  end

  assign tt_pixel = q_mem[q_rp][31:0];
  assign tt_level = discard ? 5'd0 : q_count;

endmodule
