{
  "about": "Spare cell plan of release 1.2, read by flow/spare_plan.py, flow/check_floorplan.py and tests/scan/scan_chains.py; the specification's section Spare cells gives the reasons",
  "prefix": "spare_",
  "registers": {
    "comment": "the control logic: every flip-flop of the input queue and its decode, the group counter and setup, the table-write wait, the pass sequencer and the emitter with its tags; the data words that these units only carry are left out",
    "pattern": "^u_(ingress|sequencer|emitter)\\.",
    "exclude": "_data\\[",
    "master": "^SDFH"
  },
  "budget_ps": 30,
  "wire": {"resistance_kohm_per_um": 0.0323151, "capacitance_ff_per_um": 0.173323},
  "clock_wire": {"resistance_kohm_per_um": 0.0513971, "capacitance_ff_per_um": 0.144549, "pin_ff": 0.448},
  "groups": {
    "gates": {
      "comment": "one of each function that the control logic is made of, and the inverters and buffers of larger drive",
      "pitch_um": 15,
      "distance_um": 15,
      "tie": "TIELOx1_ASAP7_75t_SL",
      "cells": [
        ["nand2", "NAND2x1_ASAP7_75t_SL"],
        ["nor2", "NOR2x1_ASAP7_75t_SL"],
        ["and2", "AND2x2_ASAP7_75t_SL"],
        ["or2", "OR2x2_ASAP7_75t_SL"],
        ["and3", "AND3x1_ASAP7_75t_SL"],
        ["ao21", "AO21x1_ASAP7_75t_SL"],
        ["oa21", "OA21x2_ASAP7_75t_SL"],
        ["ao32", "AO32x1_ASAP7_75t_SL"],
        ["oai22", "OAI22x1_ASAP7_75t_SL"],
        ["xor2", "XOR2x2_ASAP7_75t_SL"],
        ["inv", "INVx1_ASAP7_75t_SL"],
        ["inv", "INVx1_ASAP7_75t_SL"],
        ["inv4", "INVx4_ASAP7_75t_SL"],
        ["buf4", "BUFx4_ASAP7_75t_SL"]
      ]
    },
    "flops": {
      "comment": "a scan flip-flop with the inverter that its only output, QN, needs",
      "pitch_um": 25,
      "distance_um": 25,
      "tie": "TIELOx1_ASAP7_75t_SL",
      "cells": [
        ["sdff", "SDFHx1_ASAP7_75t_R"],
        ["inv_q", "INVx1_ASAP7_75t_SL"]
      ]
    }
  },
  "thin": {
    "comment": "the rest of the standard-cell area: one gate group and one flop group at each point",
    "pitch_um": 40
  }
}
