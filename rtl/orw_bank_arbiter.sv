// ==============================================================================
// orw_bank_arbiter.sv : weighted round-robin arbiter of one bank port
// ==============================================================================

// After "A Multimedia-Oriented ATM Switch Cell Scheduling Algorithm and its
// Hardware Implementation", section 3. Each requester holds a thermometer
// priority code, and the codes of any two requesters must differ.

module orw_bank_arbiter #(
  parameter int REQUESTERS = 2,
  parameter int CODE_BITS  = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [REQUESTERS-1:0]                request,
  input  logic [REQUESTERS-1:0][CODE_BITS-1:0] code,
  output logic [REQUESTERS-1:0]                grant
);

  // AND block
  logic [CODE_BITS-1:0] highest;

  always_comb begin
    highest = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      highest |= {CODE_BITS{request[i]}} & code[i];
    end
  end

  // XOR block
  // Equation (6) of the reference is 1 for a requester whose code differs
  // from the highest one, so the grant is its complement, gated by the request.
  logic [REQUESTERS-1:0] mismatch;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      mismatch[i] = |(highest ^ code[i]);
    end
  end

  assign grant = request & ~mismatch;

  // Checks at each rising edge out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      grant_implies_request : assert (
        (grant & ~request) == '0);

      lone_requester_granted : assert (
        request == '0 || (request & (request - 1'b1)) != '0 || grant == request);

      one_grant : assert (
        (grant & (grant - 1'b1)) == '0);
    end
  end

endmodule
