+test=truncated_irq
+test=truncated_reset +verilator+rand+reset+2
