module prod_out
  import spmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // product register
  input  logic                product_valid,
  input  logic [CBLK_W-1:0]   product_cblk,
  input  logic [BUNDLE_W-1:0] product_data,

  // front end enable
  input  logic                access_hold,
  output logic                advance,

  // port
  output logic                prod_valid,
  output logic [CBLK_W-1:0]   prod_cblk,
  output logic [BUNDLE_W-1:0] prod_data,
  input  logic                prod_ready,

  output logic                busy
);

  localparam int ENTRY_W = CBLK_W + BUNDLE_W;

  logic [ENTRY_W-1:0] skid [2];
  logic               write_pointer;
  logic               read_pointer;
  logic [1:0]         count;
  logic               take;
  logic               from_skid;
  logic               port_free;
  logic               port_load;
  logic               push;
  logic               pop;
  logic               skid_hold;

  assign take = product_valid && advance;
  assign from_skid = count != 2'd0;

  // prod_ready comes from a register in the top and enables the port register directly
  assign port_free = !prod_valid || prod_ready;
  assign port_load = port_free && (from_skid || take);
  assign pop = port_free && from_skid;
  assign push = take && (from_skid || !port_free);

  always_ff @(posedge clk) begin
    if (!rst_n)
      prod_valid <= 1'b0;
    else if (port_free)
      prod_valid <= from_skid || take;
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      if (from_skid)
        {prod_cblk, prod_data} <= skid[read_pointer];
      else
        {prod_cblk, prod_data} <= {product_cblk, product_data};
    end
  end

  // the free entry is written on every take, which keeps prod_ready out of its enable
  always_ff @(posedge clk) begin
    if (take)
      skid[write_pointer] <= {product_cblk, product_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // the stall assumes prod_ready stays low and is registered from state alone
  assign skid_hold = count == 2'd2 || (count == 2'd1 && take);

  always_ff @(posedge clk) begin
    if (!rst_n)
      advance <= 1'b1;
    else
      advance <= !(skid_hold || access_hold);
  end

  assign busy = prod_valid || from_skid;

endmodule
