# Engine partition constraints, 1 GHz spare-cell base
# The base keeps the grade's constraints.
source sdc/cep_engine_1ghz.sdc
