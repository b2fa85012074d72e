# Top timing, MBIST mode

# Reuse the functional constraints. The BIST selects sit ahead of the macro input flops and the compare reads
# registered data, so every BIST path is an ordinary register path at the core clock.
source [file join [file dirname [info script]] chroma_stage_func.sdc]
