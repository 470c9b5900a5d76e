// Tone stream ingress that frames symbols and writes them into the residual sets.
module tone_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TONE STREAM
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic        tone_last,
  input  logic [31:0] tone_data,
  output logic        tone_ready,

  // RESIDUAL SET WRITE
  output logic        ing_wr_en,
  output logic        ing_wr_set,
  output logic [9:0]  ing_wr_tone,
  output logic [31:0] ing_wr_data,

  // SET HANDOVER
  output logic        ing_sym_done,
  output logic        ing_sym_set,
  output logic [9:0]  ing_sym_count,
  input  logic        eng_set_release,
  input  logic        eng_set_release_set,
  input  logic        act_valid,

  // ERRORS
  output logic        framing_err,
  output logic        overrun_err,
  output logic        held_err       // symbol start held off, both sets in use
);

  localparam logic [9:0] SET_TONES = 10'd816;

  logic       take;
  logic       take_first;
  logic       take_next;
  logic       symbol_open;         // between tone_first and tone_last
  logic       symbol_measured;     // the open symbol is being stored
  logic       symbol_set;          // set of the open symbol
  logic [1:0] set_busy;            // claimed by the ingress or held by the engine
  logic [9:0] tone_count;          // tones stored in the open symbol
  logic       gated_clk;

  logic       open_next;
  logic       measured_next;
  logic       set_next;
  logic [1:0] busy_next;
  logic       store;
  logic       close;
  logic       overrun;
  logic       framing;
  logic       held;
  logic       free_set;

  assign take = tone_valid && tone_ready;
  assign take_first = take && tone_first;
  assign take_next = take && !tone_first;

  // Lowest free set for a new symbol
  assign free_set = set_busy[0];

  // A first tone offered while both sets are claimed. Just after reset tone_ready is low with both
  // sets free, and inside a symbol it is high, so neither counts.
  assign held = tone_valid && tone_first && !tone_ready && set_busy == 2'b11;

  // FRAMING
  always_comb begin
    open_next = symbol_open;
    measured_next = symbol_measured;
    set_next = symbol_set;
    busy_next = set_busy;
    store = 1'b0;
    close = 1'b0;
    overrun = 1'b0;
    framing = 1'b0;

    if (eng_set_release) begin
      busy_next[eng_set_release_set] = 1'b0;
    end

    if (take_first) begin
      // A first tone drops the open symbol and reuses its set. The configuration never
      // goes inactive outside reset, so a measured symbol is always followed by a measured one.
      framing = symbol_open;
      open_next = !tone_last;
      measured_next = act_valid;
      if (act_valid) begin
        if (!(symbol_open && symbol_measured)) begin
          set_next = free_set;
        end
        busy_next[set_next] = 1'b1;
        store = 1'b1;
        close = tone_last;
      end
    end else if (take_next) begin
      if (!symbol_open) begin
        framing = 1'b1;
      end else begin
        open_next = !tone_last;
        overrun = tone_count == SET_TONES;
        store = symbol_measured && !overrun;
        close = symbol_measured && tone_last;
      end
    end
  end

  // SYMBOL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      symbol_measured <= 1'b0;
      symbol_set <= 1'b0;
      set_busy <= 2'b00;
      tone_ready <= 1'b0;
      ing_wr_en <= 1'b0;
      ing_sym_done <= 1'b0;
      ing_sym_set <= 1'b0;
      framing_err <= 1'b0;
      overrun_err <= 1'b0;
      held_err <= 1'b0;
    end else begin
      symbol_open <= open_next;
      symbol_measured <= measured_next;
      symbol_set <= set_next;
      set_busy <= busy_next;
      tone_ready <= open_next || busy_next != 2'b11;
      ing_wr_en <= store;
      ing_sym_done <= close;
      ing_sym_set <= set_next;
      framing_err <= framing;
      overrun_err <= overrun;
      held_err <= held;
    end
  end

  // TONE DATA
  // The gate opens for every offered tone and throughout reset.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tone_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tone_count <= 10'd0;
      ing_wr_tone <= 10'd0;
      ing_wr_set <= 1'b0;
    end else if (take_first) begin
      tone_count <= 10'd1;
      ing_wr_tone <= 10'd0;
      ing_wr_set <= set_next;
    end else if (take_next) begin
      if (tone_count != SET_TONES) begin
        tone_count <= tone_count + 10'd1;
      end
      ing_wr_tone <= tone_count;
      ing_wr_set <= set_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      ing_wr_data <= tone_data;
    end
  end

  assign ing_sym_count = tone_count;

endmodule
