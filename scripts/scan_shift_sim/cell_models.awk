# ============================================================================
# cell_models.awk
# Kit cell models without timing-only logic
# ============================================================================

# The timing gates and conditional checks only feed specify blocks, and they
# double the simulation time of a netlist. Unconditional $setuphold lines stay,
# because they drive the delayed_* nets that the cell functions read.
/\/\/ Additional timing (wires|gates)/ { skip = 1; next }
/^[ \t]*specify/                       { skip = 0; timing = 1; print; next }
/^[ \t]*endspecify/                    { timing = 0; print; next }
timing                                 { if ($0 ~ /\$setuphold/ && $0 !~ /&&&/) print; next }
skip                                   { next }

# The scan run in Verilator replaces the flop primitive with a module,
# and a module instance must have a name.
/^[ \t]*altos_dff \(/                  { sub(/ \(/, " state ("); print; next }
                                       { print }
