// Reset handshake of one side of the link crossings.
module cdc_reset #(
  parameter int ACK_DELAY = 3,
  parameter int SETTLE_DELAY = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_flag,
  input  logic peer_ack,
  output logic flag,
  output logic ack,
  output logic peer_seen,
  output logic flush,
  output logic busy
);

  localparam int COUNT_WIDTH = $clog2(ACK_DELAY + 1);
  localparam int SETTLE_WIDTH = $clog2(SETTLE_DELAY + 1);

  logic                    peer_ack_seen;
  logic [SETTLE_WIDTH-1:0] settle_count;
  logic [COUNT_WIDTH-1:0]  ack_count;

  // SYNCHRONIZERS
  sync_bit u_flag_sync (
    .clk      (clk),
    .async_in (peer_flag),
    .sync_out (peer_seen)
  );

  sync_bit u_ack_sync (
    .clk      (clk),
    .async_in (peer_ack),
    .sync_out (peer_ack_seen)
  );

  // OWN RESET FLAG
  // The acknowledgement is read only SETTLE_DELAY cycles after the reset. A reset that follows
  // closely on an earlier one can meet the earlier acknowledgement, which the peer drops within
  // three of its cycles once it has seen the flag fall. If the peer never saw it fall, it kept
  // its side flushed, and the old acknowledgement is as good as a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 1'b1;
      settle_count <= '0;
    end else if (flag) begin
      if (settle_count != SETTLE_WIDTH'(SETTLE_DELAY)) begin
        settle_count <= settle_count + 1'b1;
      end else if (peer_ack_seen) begin
        flag <= 1'b0;
      end
    end
  end

  // ACKNOWLEDGE OF THE PEER RESET
  // The acknowledgement follows the peer flag by ACK_DELAY cycles. That must leave two peer
  // clock cycles after the local pointers are cleared, because the peer reads the pointers and
  // the acknowledgement through separate synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n || !peer_seen) begin
      ack_count <= '0;
      ack <= 1'b0;
    end else if (ack_count == COUNT_WIDTH'(ACK_DELAY - 1)) begin
      ack <= 1'b1;
    end else begin
      ack_count <= ack_count + 1'b1;
    end
  end

  assign flush = flag || peer_seen;
  assign busy = flag || peer_seen || ack;

endmodule
