/^ *- [^ ]* RM_IHPSG13_/d
