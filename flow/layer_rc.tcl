# Layer parasitics and long-life grade

# Kit layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Long-life grade
# The flow writes its constraints out between stages, which drops the derates
# and transition limits, so each stage applies them again after reading them.
source constraints/long_life.tcl
