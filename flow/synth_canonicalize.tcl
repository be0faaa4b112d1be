# ARRAYS TO REGISTERS
# Map every inferred array to registers before the coarse passes. Left as
# memories, the solver's delta and theta words were packed into wider words
# (opt_mem_widen), so that netlist names such as solver.delta[1][0] held
# another RTL register, and pointer registers were folded into read ports and
# rebuilt under anonymous names. Mapped here, each register keeps its RTL name.
memory_collect
memory_map
