# Leakage-recovery ECO
