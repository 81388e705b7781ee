# ============================================================================
# stages.mk
# Lane settings for the floorplan, grid, scan and placement stages
# ============================================================================

# ---------------------------------------------------------------- floorplan
LANE_UTILIZATION    = 58
LANE_WIDTH          = 127.44
LANE_HEIGHT         = 81.81
LANE_CORE_MARGIN    = 0.54
LANE_PIN_MARGIN     = 1.08
LANE_PIN_LENGTH     = 0.5
LANE_PIN_SPAN       = 34
TAP_DISTANCE        = 25

# ---------------------------------------------------------------- power grid
LANE_STRAP_WIDTH    = 0.12
LANE_STRAP_SPACING  = 0.072
LANE_STRAP_PITCH    = 5.4
LANE_STRAP_OFFSET   = 0.3

# ---------------------------------------------------------------- scan
SCAN_BAND_HEIGHT    = 4

# ---------------------------------------------------------------- placement
LANE_PLACE_DENSITY  = 0.70
LANE_PLACE_PAD      = 0
LANE_MAX_UTILIZATION = 75
LANE_SETUP_MARGIN   = 30
LANE_PIN_BAND_DENSITY = 50
LANE_PIN_BAND_MARGIN  = 16
LANE_PIN_BAND_HEIGHT  = 14

# ---------------------------------------------------------------- routing
LANE_MAX_ROUTING_LAYER = M5

LANE_SETTINGS = LANE_UTILIZATION LANE_WIDTH LANE_HEIGHT \
                LANE_CORE_MARGIN LANE_PIN_MARGIN LANE_PIN_LENGTH LANE_PIN_SPAN TAP_DISTANCE \
                LANE_STRAP_WIDTH LANE_STRAP_SPACING LANE_STRAP_PITCH LANE_STRAP_OFFSET \
                SCAN_BAND_HEIGHT LANE_PLACE_DENSITY LANE_PLACE_PAD LANE_MAX_UTILIZATION \
                LANE_SETUP_MARGIN LANE_PIN_BAND_DENSITY LANE_PIN_BAND_MARGIN LANE_PIN_BAND_HEIGHT \
                LANE_MAX_ROUTING_LAYER
