set frozen_core {5.400 1.080}
set core_margin 1.08
