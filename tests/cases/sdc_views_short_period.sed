s/^create_clock -name core_fast -period 888\.8000 /create_clock -name core_fast -period 800.0000 /
