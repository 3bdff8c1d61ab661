# Top level constraints, 1 GHz spare-cell base
# The base keeps the grade's constraints.
source sdc/cep_top_1ghz.sdc
