# ROUTED CLOCK TREE
# The layout program evens out a routed tree on extracted wires at the slow corner, with each
# slice's clock pin counted by its view's insertion delay, and keeps a round only where the worst
# slack holds. A bound of 0.3 ns kept a round at 0.56 ns, and 0.1 ns reached no lower skew than
# 0.15 ns did.
repair_clock_tree -max_skew 0.15 -extract_args "-ext_model_file $::env(RC_RULES_SLOW)"
