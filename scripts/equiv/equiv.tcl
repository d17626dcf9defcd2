# Register-matched equivalence of two converted netlists
set work $::env(EQUIV_WORK)
yosys read_rtlil $work/gold.il
yosys read_rtlil $work/gate.il

# The RTL's own assertions and prints are checked by the bench
yosys chformal -remove
yosys delete t:\$print
yosys opt_clean
yosys select gold
yosys write_rtlil -selected $work/gold_clean.il
yosys select gate
yosys write_rtlil -selected $work/gate_clean.il
yosys select -clear

# Enables and asynchronous controls become data logic in both designs
yosys async2sync
yosys dffunmap
yosys opt_expr
yosys opt_clean

# Registers and ports are matched by name. Each register's next state must be
# equal for equal registers and inputs. equiv_induct is left out because it
# only holds from a run of equal cycles, which nothing here establishes.
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_status -assert
