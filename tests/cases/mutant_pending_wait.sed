# Intake whose wait for a pending command counts down past zero (mutant check, cle_query_intake.sv:54)
s/pending_wait - {1'b0, pending_wait != 2'd0};$/pending_wait - 2'd1;/
