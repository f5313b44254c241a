// Twenty single-port banks with their address and data muxes, read registers and clock gates.
module bank_array
  import torun_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // load port
  input  logic            load_valid,
  input  load_target_t    load_target,
  input  logic [9:0]      load_index,
  input  logic [255:0]    load_data,

  // the load and the requests of the next cycle, for the macro clock gates
  input  logic            load_next,
  input  load_target_t    load_target_next,
  input  logic [9:0]      load_index_next,
  input  logic [2:0]      poly_access_next,
  input  logic [2:0][9:0] poly_index_next,
  input  logic            twiddle_read_next,
  input  logic            twiddle_inverse_next,
  input  logic [8:0]      twiddle_index_next,
  input  logic            coset_read_next,
  input  logic [9:0]      coset_index_next,

  // polynomial requests
  input  logic [2:0]      poly_access,
  input  logic [2:0]      poly_write,
  input  logic [2:0][9:0] poly_index,
  input  logic [SELECT_COPIES-1:0][1:0] write_source,

  // table requests
  input  logic            twiddle_read,
  input  logic            twiddle_inverse,
  input  logic [8:0]      twiddle_index,
  input  logic            coset_read,
  input  logic [9:0]      coset_index,

  // write data
  input  logic [255:0]    sum,
  input  logic [255:0]    diff,
  input  logic [255:0]    product,

  // read registers
  output logic [255:0]    read_a,
  output logic [255:0]    read_b,
  output logic [255:0]    read_c,
  output logic [255:0]    read_twiddle,
  output logic [255:0]    read_coset
);

  // MACRO CLOCK GATES
  // Each macro's clock runs only in the cycles where its chip enable can be high. The gate's
  // enable is a register, set at the edge before the access from the same terms that form the
  // chip enable one cycle later: the stream input's next load and the scheduler's next
  // requests. A macro whose chip enable is high always has its gate open (checked below, and
  // proved over the stream input, the scheduler and this array). Reset and scan shift open
  // every gate, as the clock gate wrapper does for every gated register.

  // POLYNOMIAL BANKS
  // The schedule never writes two banks in one cycle, so they share one write bus.
  // The bus carries the load data whenever the scheduler selects no source. Loads
  // come only between jobs, so load_valid itself need not reach the 256 columns.
  logic [2:0][255:0] poly_read;
  logic [255:0]      poly_data;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_write_group
    localparam int LOW = copy * SELECT_COLUMNS;
    localparam int WIDTH = select_width(copy);

    logic [WIDTH-1:0] group_data;

    always_comb begin
      case (write_source[copy])
        SOURCE_SUM: group_data = sum[LOW +: WIDTH];
        SOURCE_DIFF: group_data = diff[LOW +: WIDTH];
        SOURCE_PRODUCT: group_data = product[LOW +: WIDTH];
        default: group_data = load_data[LOW +: WIDTH];
      endcase
    end

    assign poly_data[LOW +: WIDTH] = group_data;
  end

  for (genvar p = 0; p < 3; p++) begin : g_poly
    localparam load_target_t TARGET = p == 0 ? LOAD_A : (p == 1 ? LOAD_B : LOAD_C);

    logic         load_here;
    logic         bank_access;
    logic         bank_write;
    logic [9:0]   bank_index;
    logic [3:0][255:0] macro_read;
    logic         read_pending;
    (* keep *) logic [1:0] read_macro_copy [SELECT_COPIES];
    logic         read_clk;
    logic [255:0] read_next;
    logic [255:0] read_register;

    assign load_here = load_valid && load_target == TARGET;
    assign bank_access = load_here || poly_access[p];
    assign bank_write = load_here || poly_write[p];
    assign bank_index = load_here ? load_index : poly_index[p];

    for (genvar m = 0; m < 4; m++) begin : g_macro
      logic chip_enable;
      logic gate_enable;
      logic macro_clk;

      assign chip_enable = bank_access && bank_index[9:8] == 2'(m);

      always_ff @(posedge clk) begin
        if (rst) begin
          gate_enable <= 1'b0;
        end else begin
          gate_enable <= (load_next && load_target_next == TARGET && load_index_next[9:8] == 2'(m)) ||
                         (poly_access_next[p] && poly_index_next[p][9:8] == 2'(m));
        end
      end

      clock_gate u_cg_macro (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .reset     (rst),
        .gated_clk (macro_clk)
      );

      sram_256x256 u_sram (
        .clk          (macro_clk),
        .chip_enable  (chip_enable),
        .write_enable (bank_write),
        .address      (bank_index[7:0]),
        .write_data   (poly_data),
        .read_data    (macro_read[m])
      );
    end

    // read register
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= poly_access[p] && !poly_write[p];
      end
    end

    always_ff @(posedge clk) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        read_macro_copy[copy] <= bank_index[9:8];
      end
    end

    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_read_group
      localparam int LOW = copy * SELECT_COLUMNS;
      localparam int WIDTH = select_width(copy);

      assign read_next[LOW +: WIDTH] = macro_read[read_macro_copy[copy]][LOW +: WIDTH];
    end

    clock_gate u_cg_read (
      .clk       (clk),
      .enable    (read_pending),
      .scan_en   (scan_en),
      .reset     (rst),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= read_next;
    end

    assign poly_read[p] = read_register;
  end

  assign read_a = poly_read[0];
  assign read_b = poly_read[1];
  assign read_c = poly_read[2];

  // TWIDDLE TABLES
  // Macros 0 and 1 hold w^i, 2 and 3 hold w^-i, and bit 8 of i picks the macro.
  logic [3:0][255:0] twiddle_macro_read;
  logic        twiddle_pending;
  (* keep *) logic [1:0] twiddle_macro_copy [SELECT_COPIES];
  logic        twiddle_clk;
  logic [255:0] twiddle_next;
  logic [255:0] twiddle_register;

  for (genvar t = 0; t < 4; t++) begin : g_twiddle
    logic       load_here;
    logic       read_here;
    logic [7:0] row;

    assign load_here = load_valid && load_index[8] == t[0] &&
                       load_target == (t < 2 ? LOAD_TW_FWD : LOAD_TW_INV);
    assign read_here = twiddle_read && twiddle_index[8] == t[0] && twiddle_inverse == t[1];
    logic       chip_enable;
    logic       gate_enable;
    logic       macro_clk;

    assign row = load_here ? load_index[7:0] : twiddle_index[7:0];
    assign chip_enable = load_here || read_here;

    always_ff @(posedge clk) begin
      if (rst) begin
        gate_enable <= 1'b0;
      end else begin
        gate_enable <= (load_next && load_index_next[8] == t[0] &&
                        load_target_next == (t < 2 ? LOAD_TW_FWD : LOAD_TW_INV)) ||
                       (twiddle_read_next && twiddle_index_next[8] == t[0] && twiddle_inverse_next == t[1]);
      end
    end

    clock_gate u_cg_macro (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .reset     (rst),
      .gated_clk (macro_clk)
    );

    sram_256x256 u_sram (
      .clk          (macro_clk),
      .chip_enable  (chip_enable),
      .write_enable (load_here),
      .address      (row),
      .write_data   (load_data),
      .read_data    (twiddle_macro_read[t])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_pending <= 1'b0;
    end else begin
      twiddle_pending <= twiddle_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      twiddle_macro_copy[copy] <= {twiddle_inverse, twiddle_index[8]};
    end
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_twiddle_group
    localparam int LOW = copy * SELECT_COLUMNS;
    localparam int WIDTH = select_width(copy);

    assign twiddle_next[LOW +: WIDTH] = twiddle_macro_read[twiddle_macro_copy[copy]][LOW +: WIDTH];
  end

  clock_gate u_cg_read_twiddle (
    .clk       (clk),
    .enable    (twiddle_pending),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    twiddle_register <= twiddle_next;
  end

  assign read_twiddle = twiddle_register;

  // COSET TABLE
  logic [3:0][255:0] coset_macro_read;
  logic        coset_pending;
  (* keep *) logic [1:0] coset_macro_copy [SELECT_COPIES];
  logic        coset_clk;
  logic [255:0] coset_next;
  logic [255:0] coset_register;
  logic        coset_load;
  logic [9:0]  coset_address;

  assign coset_load = load_valid && load_target == LOAD_COSET;
  assign coset_address = coset_load ? load_index : coset_index;

  for (genvar m = 0; m < 4; m++) begin : g_coset
    logic chip_enable;
    logic gate_enable;
    logic macro_clk;

    assign chip_enable = (coset_load || coset_read) && coset_address[9:8] == 2'(m);

    always_ff @(posedge clk) begin
      if (rst) begin
        gate_enable <= 1'b0;
      end else begin
        gate_enable <= (load_next && load_target_next == LOAD_COSET && load_index_next[9:8] == 2'(m)) ||
                       (coset_read_next && coset_index_next[9:8] == 2'(m));
      end
    end

    clock_gate u_cg_macro (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .reset     (rst),
      .gated_clk (macro_clk)
    );

    sram_256x256 u_sram (
      .clk          (macro_clk),
      .chip_enable  (chip_enable),
      .write_enable (coset_load),
      .address      (coset_address[7:0]),
      .write_data   (load_data),
      .read_data    (coset_macro_read[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coset_pending <= 1'b0;
    end else begin
      coset_pending <= coset_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      coset_macro_copy[copy] <= coset_index[9:8];
    end
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_coset_group
    localparam int LOW = copy * SELECT_COLUMNS;
    localparam int WIDTH = select_width(copy);

    assign coset_next[LOW +: WIDTH] = coset_macro_read[coset_macro_copy[copy]][LOW +: WIDTH];
  end

  clock_gate u_cg_read_coset (
    .clk       (clk),
    .enable    (coset_pending),
    .scan_en   (scan_en),
    .reset     (rst),
    .gated_clk (coset_clk)
  );

  always_ff @(posedge coset_clk) begin
    coset_register <= coset_next;
  end

  assign read_coset = coset_register;

  // ACCESS CHECKS
`ifndef SYNTHESIS
  // Registers start at any value and a disable condition is read after the edge, so each
  // check waits until a reset has acted at an earlier edge. The bit is initialized because a
  // simulator's random start can draw it as 1, which arms every check at power-on.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Loads come only between jobs, so they never meet a scheduled access.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen && load_valid |-> !(|poly_access || twiddle_read || coset_read))
    else $error("load during a scheduled access");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> |(poly_write & ~poly_access) == 1'b0)
    else $error("write request without access");

  // A macro's chip enable is never high while its clock gate is closed.
  for (genvar p = 0; p < 3; p++) begin : g_poly_gate_check
    for (genvar m = 0; m < 4; m++) begin : g_macro
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen && g_poly[p].g_macro[m].chip_enable |-> g_poly[p].g_macro[m].gate_enable)
        else $error("bank %0d macro %0d enabled behind a closed clock gate", p, m);
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_twiddle_gate_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen && g_twiddle[t].chip_enable |-> g_twiddle[t].gate_enable)
      else $error("twiddle macro %0d enabled behind a closed clock gate", t);
  end

  for (genvar m = 0; m < 4; m++) begin : g_coset_gate_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen && g_coset[m].chip_enable |-> g_coset[m].gate_enable)
      else $error("coset macro %0d enabled behind a closed clock gate", m);
  end
`endif

endmodule
