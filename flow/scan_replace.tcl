# Scan flops, ahead of the power grid

# scan_replace crashes on this kit once the power grid exists, so flops are swapped here
scan_replace
