# Options of the layout tool's own, added to the flow's commands

# Bound the skew of the tree, which the tree builder would otherwise spend on timing, and keep
# inverters out of it
set tool_options(clock_tree_synthesis) {-max_skew 20 -no_inverters}
