# written by flow/calypso_kvc/eco_low_mark.tcl
[frozen]
start = "build/calypso_kvc/8_eco.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
    "_13217_",
    "_13512_",
    "_13513_",
    "_13516_",
    "_13521_",
    "_13523_",
    "_13525_",
    "_13529_",
    "_13536_",
    "_13537_",
    "_13538_",
    "_13539_",
    "_13540_",
    "_13541_",
    "_13542_",
    "_13545_",
    "_13546_",
    "_13547_",
    "_13548_",
    "_13549_",
    "_13550_",
    "_13551_",
    "_13552_",
    "_13553_",
    "_13554_",
    "_13555_",
    "_13556_",
    "_13557_",
    "_13558_",
    "_13559_",
    "_13561_",
    "_13564_",
    "_13565_",
    "_13566_",
    "_13567_",
    "_13568_",
    "_13569_",
    "_13570_",
    "_13571_",
    "_13572_",
    "_13573_",
    "_13574_",
    "_13575_",
    "_13576_",
    "_13578_",
    "_13579_",
    "_13580_",
    "_13581_",
    "_13582_",
    "_13583_",
    "_13584_",
    "_13585_",
    "_13586_",
    "_13587_",
    "_13588_",
    "_13589_",
    "_13590_",
    "_13591_",
    "_13592_",
    "_19977_",
    "_19978_",
    "_19979_",
    "_19980_",
    "load_slew7475",
    "load_slew7497",
    "load_slew7498",
    "load_slew7660",
    "load_slew7840",
    "load_slew7841",
    "load_slew8453",
    "load_slew8454",
    "load_slew8616",
    "rebuffer1370",
    "rebuffer1570",
    "rebuffer1750",
    "rebuffer225",
    "rebuffer3632",
    "rebuffer3633",
    "rebuffer3634",
    "rebuffer6240",
    "rebuffer6536",
    "rebuffer6545",
    "rebuffer6583",
    "rebuffer6584",
    "rebuffer6587",
    "rebuffer6595",
    "rebuffer6596",
    "rebuffer73",
]
reason = "the ECO starts from the routed top of release 1.0; the cells excepted are those that the new cones of the bridge's response leave without a load, 252 of them at most"
