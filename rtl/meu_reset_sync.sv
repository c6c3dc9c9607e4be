// Reset synchronizer
module meu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage;
  logic released;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Pass the pin straight through in scan test, so that the tester controls
  // every register's reset directly.
  assign rst_sync_n = test_mode ? rst_async_n : released;

endmodule
