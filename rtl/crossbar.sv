module crossbar
  import spmm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // bundles from the sources
  input  logic [PARTS-1:0]               prod_valid,
  input  logic [PARTS-1:0][CBLK_W-1:0]   prod_cblk,
  input  logic [PARTS-1:0][BUNDLE_W-1:0] prod_data,
  output logic [PARTS-1:0]               prod_ready,

  // bundles to the destinations
  output logic [PARTS-1:0]               acc_valid,
  output logic [PARTS-1:0][LBLK_W-1:0]   acc_cblk,
  output logic [PARTS-1:0][BUNDLE_W-1:0] acc_data,
  output logic [PARTS-1:0]               acc_slot,
  input  logic [PARTS-1:0]               acc_slot_req,

  output logic                           empty
);

  logic [PARTS-1:0][PARTS-1:0]    source_request;
  logic [PARTS-1:0][PARTS-1:0]    destination_request;
  logic [PARTS-1:0][PARTS-1:0]    destination_grant;
  logic [PARTS-1:0]               pop;
  logic [PARTS-1:0]               source_empty;
  logic [PARTS-1:0][LBLK_W-1:0]   head_block;
  logic [PARTS-1:0][BUNDLE_W-1:0] head_data;

  // request and grant wiring
  always_comb begin
    for (int d = 0; d < PARTS; d++) begin
      for (int s = 0; s < PARTS; s++) begin
        destination_request[d][s] = source_request[s][d];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < PARTS; s++) begin
      pop[s] = 1'b0;
      for (int d = 0; d < PARTS; d++) begin
        pop[s] = pop[s] | destination_grant[d][s];
      end
    end
  end

  // source skids, one at each partition's port corner
  crossbar_skid u_source_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .prod_valid (prod_valid[0]),
    .prod_cblk  (prod_cblk[0]),
    .prod_data  (prod_data[0]),
    .prod_ready (prod_ready[0]),
    .request    (source_request[0]),
    .head_block (head_block[0]),
    .head_data  (head_data[0]),
    .pop        (pop[0]),
    .empty      (source_empty[0])
  );

  crossbar_skid u_source_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .prod_valid (prod_valid[1]),
    .prod_cblk  (prod_cblk[1]),
    .prod_data  (prod_data[1]),
    .prod_ready (prod_ready[1]),
    .request    (source_request[1]),
    .head_block (head_block[1]),
    .head_data  (head_data[1]),
    .pop        (pop[1]),
    .empty      (source_empty[1])
  );

  crossbar_skid u_source_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .prod_valid (prod_valid[2]),
    .prod_cblk  (prod_cblk[2]),
    .prod_data  (prod_data[2]),
    .prod_ready (prod_ready[2]),
    .request    (source_request[2]),
    .head_block (head_block[2]),
    .head_data  (head_data[2]),
    .pop        (pop[2]),
    .empty      (source_empty[2])
  );

  crossbar_skid u_source_3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .prod_valid (prod_valid[3]),
    .prod_cblk  (prod_cblk[3]),
    .prod_data  (prod_data[3]),
    .prod_ready (prod_ready[3]),
    .request    (source_request[3]),
    .head_block (head_block[3]),
    .head_data  (head_data[3]),
    .pop        (pop[3]),
    .empty      (source_empty[3])
  );

  // destination arbiters and output registers
  crossbar_dest u_dest_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (destination_request[0]),
    .block        (head_block),
    .data         (head_data),
    .grant        (destination_grant[0]),
    .acc_slot_req (acc_slot_req[0]),
    .acc_valid    (acc_valid[0]),
    .acc_cblk     (acc_cblk[0]),
    .acc_data     (acc_data[0]),
    .acc_slot     (acc_slot[0])
  );

  crossbar_dest u_dest_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (destination_request[1]),
    .block        (head_block),
    .data         (head_data),
    .grant        (destination_grant[1]),
    .acc_slot_req (acc_slot_req[1]),
    .acc_valid    (acc_valid[1]),
    .acc_cblk     (acc_cblk[1]),
    .acc_data     (acc_data[1]),
    .acc_slot     (acc_slot[1])
  );

  crossbar_dest u_dest_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (destination_request[2]),
    .block        (head_block),
    .data         (head_data),
    .grant        (destination_grant[2]),
    .acc_slot_req (acc_slot_req[2]),
    .acc_valid    (acc_valid[2]),
    .acc_cblk     (acc_cblk[2]),
    .acc_data     (acc_data[2]),
    .acc_slot     (acc_slot[2])
  );

  crossbar_dest u_dest_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (destination_request[3]),
    .block        (head_block),
    .data         (head_data),
    .grant        (destination_grant[3]),
    .acc_slot_req (acc_slot_req[3]),
    .acc_valid    (acc_valid[3]),
    .acc_cblk     (acc_cblk[3]),
    .acc_data     (acc_data[3]),
    .acc_slot     (acc_slot[3])
  );

  assign empty = (source_empty == '1) & (acc_valid == '0);

endmodule
