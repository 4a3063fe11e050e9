// ============================================================================
// conditions_goshenite_cor.sv : bindings of the top's bound checks
// ============================================================================

bind cor_rx        cor_rx_checks                           u_checks (.*);
bind cor_canceller cor_canceller_checks #(.STAGES(STAGES)) u_checks (.*);
bind cor_back      cor_back_checks      #(.LANES(LANES))   u_checks (.*);
