// Reset synchronizer. With SYNCHRONOUS_ASSERT the assertion is synchronized as well: quiesce
// rises from a flop one clock before the domain reset net falls, so the logic that quiesce
// gates (SRAM enables, port handshakes) stops on a clock edge and never sees a half-cleared
// domain. Release always passes two synchronizing flops. In test mode the reset pin drives
// the domain reset net directly, so a scan shift never resets the domain.
module trig_reset_sync #(
  parameter bit SYNCHRONOUS_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic quiesce
);

  logic synced_reset_n;
  logic synced_quiesce;

  generate
    if (SYNCHRONOUS_ASSERT) begin : g_sync_assert
      logic pin_capture;
      logic pin_settled;
      logic pin_delayed;
      logic quiesce_n;
      logic domain_reset_n;

      // Needs the clock running while the pin is low.
      always_ff @(posedge clk) begin
        pin_capture <= reset_in_n;
        pin_settled <= pin_capture;
        pin_delayed <= pin_settled;
        quiesce_n <= pin_settled & pin_delayed;
        domain_reset_n <= pin_delayed;
      end

      assign synced_reset_n = domain_reset_n;
      assign synced_quiesce = ~quiesce_n;
    end else begin : g_async_assert
      logic release_capture;
      logic release_settled;

      always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
          release_capture <= 1'b0;
          release_settled <= 1'b0;
        end else begin
          release_capture <= 1'b1;
          release_settled <= release_capture;
        end
      end

      assign synced_reset_n = release_settled;
      assign synced_quiesce = ~release_settled;
    end
  endgenerate

  // test mode bypass
  assign reset_out_n = test_mode ? reset_in_n : synced_reset_n;
  assign quiesce = test_mode ? ~reset_in_n : synced_quiesce;

endmodule
