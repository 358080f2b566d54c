# Let the APB slave read the core ready view before its synchronizer
s/^    \.core_ready     (core_ready)$/    .core_ready     (core_ready_async)/
