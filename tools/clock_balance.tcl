# Sourced by the tree hook once the SRAM clock pins hang on the register
# tree. The copies of leaf buffers that drive them are sized and the tree
# evened out again, within the skew that the tree was built to.
repair_clock_tree -max_skew 30
