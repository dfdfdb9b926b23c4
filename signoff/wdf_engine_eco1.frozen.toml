# written by flow/functional_eco.tcl from what the ECO did
[frozen]
except = ["_104260_", "_111409_", "_111411_", "_112000_", "_113583_", "_113584_", "_113594_", "_113595_", "_113596_", "_114731_", "_114739_", "_114740_", "_115553_", "_115554_", "_115558_", "_115559_", "_117219_", "_117224_", "_117227_", "_117230_", "_117231_", "_117234_", "_117237_", "_117240_", "_117243_", "_117244_", "_117247_", "_117250_", "_117251_", "_117256_", "_117259_", "_117262_", "_117265_", "_117268_", "_117269_", "_117270_", "_117271_", "_117272_", "_117273_", "_117274_", "_117275_", "_117276_", "_117277_", "_117278_", "_117279_", "_117280_", "_117281_", "_117282_", "_117283_", "_117284_", "_117285_", "_117286_", "_117287_", "_117288_", "_117289_", "_117290_", "_117407_", "_118534_", "_118645_", "_123045_", "_123089_", "_123110_", "_123560_", "_126156_", "_126158_", "_126630_", "_126631_", "_126889_", "_126890_", "_126940_", "_127966_", "_127969_", "_127970_", "_127986_", "_129667_", "_129668_", "_129669_", "_129670_", "_129671_", "_129672_", "_129673_", "_129674_", "_129675_", "_129676_", "_129677_", "_129678_", "_129679_", "_129680_", "_129681_", "_129682_", "_129683_", "_129684_", "_129685_", "_129686_", "_129687_", "_129688_", "_129689_", "_129690_", "_129691_", "_129692_", "_129693_", "_129694_", "_129695_", "_129696_", "_129697_", "_129698_", "_129699_", "_129700_", "_129701_", "_129702_", "_129703_", "_129704_", "_129705_", "_130784_", "_132070_", "_133072_", "_133172_", "_133389_", "_133455_", "_134540_", "_134541_", "_134542_", "_134634_", "_134681_", "_136085_", "_136303_", "_136419_", "_136466_", "_138003_", "_138004_", "_138109_", "rebuffer4660", "rebuffer5116", "rebuffer5205", "rebuffer5208", "rebuffer5211", "rebuffer5212", "rebuffer5213", "rebuffer5215", "rebuffer5219", "rebuffer5222", "rebuffer5223", "rebuffer5224", "rebuffer5225", "rebuffer5226", "rebuffer5228", "rebuffer5229", "rebuffer5233", "rebuffer5234", "rebuffer5237", "rebuffer5238", "rebuffer5239", "rebuffer5240", "rebuffer5241", "rebuffer5243", "rebuffer5244", "rebuffer5245", "rebuffer5251", "rebuffer5255", "rebuffer5256", "rebuffer5257", "rebuffer5258", "rebuffer5259", "rebuffer5260", "rebuffer5261", "rebuffer5262", "rebuffer5263", "rebuffer5264", "rebuffer5265", "rebuffer5266", "rebuffer5294", "rebuffer5295", "rebuffer5300", "rebuffer5301", "rebuffer5302", "rebuffer5303", "rebuffer5304", "rebuffer5305", "rebuffer5308", "rebuffer5312", "rebuffer5313", "rebuffer5314", "rebuffer5315", "rebuffer5316", "rebuffer5317", "rebuffer5318", "rebuffer5860", "rebuffer6864", "rebuffer6868", "rebuffer7797", "rebuffer7862", "rebuffer8798", "rebuffer9413", "rebuffer9500", "rebuffer11330", "rebuffer13183", "rebuffer13184", "rebuffer13185", "rebuffer13193", "rebuffer13409", "rebuffer13435", "rebuffer13436", "rebuffer13441", "rebuffer13442", "rebuffer13443", "rebuffer14657", "rebuffer14880", "rebuffer15129", "rebuffer15130", "rebuffer15150", "rebuffer15151", "rebuffer15154", "rebuffer15155", "rebuffer15735", "rebuffer15736", "rebuffer17921", "rebuffer17925", "rebuffer17926", "rebuffer17927", "rebuffer17929", "rebuffer17930", "rebuffer19794", "rebuffer19795", "rebuffer19796", "rebuffer19797", "rebuffer19798", "rebuffer19799", "rebuffer19800", "rebuffer19814", "rebuffer22364", "hold22377", "hold22378", "hold22379", "hold22380", "hold22381", "hold22386", "hold22601", "hold22604", "hold22616", "hold22635", "hold22647", "hold22668", "rebuffer25302", "rebuffer25312", "u_regs.error_flags\\[2\\]$_SDFF_PP0_"]
