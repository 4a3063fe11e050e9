// ============================================================================
// conditions_cor_rx.sv : bindings of the partition's bound checks
// ============================================================================

bind cor_canceller cor_canceller_checks #(.STAGES(STAGES)) u_checks (.*);
bind cor_back      cor_back_checks      #(.LANES(LANES))   u_checks (.*);
