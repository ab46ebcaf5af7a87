# kv_core, layout constraints: scan_en is left free so that shift paths get hold repair
source constraints/kv_core.common.sdc
