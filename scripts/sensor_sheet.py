# -----------------------------------------------------------------------------
# sensor_sheet.py
# Figures of the analog team's sensor sheet
# -----------------------------------------------------------------------------

MASTER            = "lzs_sensor"
WIDTH_UM          = 320.0
HEIGHT_UM         = 260.0

# The sensor clock is the core clock divided by 64, and the chip's SDC rounds
# the core period to 8.68 ns.
CLOCK_MHZ         = 1.8
CLOCK_PERIOD_NS   = 1000.0 / CLOCK_MHZ
CHIP_PERIOD_NS    = 64 * 8.68
ENABLE_SETUP_NS   = 20.0
OUTPUT_VALID_NS   = 150.0

# name: (direction, use, side of the macro in R0)
DIGITAL_PINS = {"clk": ("INPUT", "SIGNAL", "west"), "en": ("INPUT", "SIGNAL", "west"),
                "done": ("OUTPUT", "SIGNAL", "west")}
DIGITAL_PINS.update({f"result[{bit}]": ("OUTPUT", "SIGNAL", "west") for bit in range(10)})
ANALOG_PINS = {"aout": ("INOUT", "SIGNAL", "south"), "avdd": ("INOUT", "POWER", "south"),
               "avss": ("INOUT", "GROUND", "south")}
PINS = {**DIGITAL_PINS, **ANALOG_PINS}

# sensor pin: chip port of its analog pad
PADS = {"avdd": "sens_avdd", "avss": "sens_avss", "aout": "sens_aout"}
PAD_MASTER = "sg13g2_IOPadAnalog"
